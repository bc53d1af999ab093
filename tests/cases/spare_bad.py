#!/usr/bin/env python3
"""Bad copies of a level's DEF for the spare-cell check, each of which it must fail.

    spare_bad.py GOOD.def OUTDIR CELLS.lef [MACROS.lef ...]

missing_cluster.def lacks the cluster whose cells alone reach some standard
cells, driving_output.def has a spare NAND's output on a net of the design,
and open_input.def has one spare input taken off its tie.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def section(lines, name):
    start = next((n for n, line in enumerate(lines) if re.match(rf"^{name} \d+ ;$", line)), None)
    end = next((n for n, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def statement_spans(lines, start, end):
    """(first line, last line, name) of each statement between the section's header and END."""
    spans = []
    first = None
    for number in range(start + 1, end):
        words = lines[number].split()
        if first is None and words and words[0] == "-":
            first = number
        if first is not None and words and words[-1] == ";":
            spans.append((first, number, lines[first].split()[1]))
            first = None
    return spans


def write(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) < 4:
        fail("usage: spare_bad.py GOOD.def OUTDIR CELLS.lef [MACROS.lef ...]")
    good, outdir, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    lines = open(good).read().splitlines()

    # the cluster that is alone in reach of the most cells
    masters = {}
    for lef in lefs:
        check_spares.read_lef(lef, masters)
    components, _ = check_spares.read_def(good)
    clusters = {}
    cells = []
    for name, part in components.items():
        master = masters[part["master"]]
        width, height = master["size"]
        x, y = part["x"] + width / 2, part["y"] + height / 2
        match = check_spares.SPARE_NAME.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append((x, y))
        elif master["class"][0] == "CORE" and master["class"][1:2] not in (["SPACER"], ["WELLTAP"]):
            cells.append((x, y))
    centers = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for cluster, points in clusters.items()}
    alone = {}
    for x, y in cells:
        reached = [cluster for cluster, (cx, cy) in centers.items()
                   if abs(x - cx) + abs(y - cy) <= check_spares.REACH_UM]
        if len(reached) == 1:
            alone[reached[0]] = alone.get(reached[0], 0) + 1
    if not alone:
        fail("every cell is within reach of two clusters, so no single cluster can be removed")
    removed = max(sorted(alone), key=lambda cluster: alone[cluster])
    print(f"missing_cluster.def: {removed} removed, {alone[removed]} cells then out of reach")

    start, end = section(lines, "COMPONENTS")
    parts = statement_spans(lines, start, end)
    dropped_parts = [span for span in parts if span[2].startswith(removed + "_")]
    drop = set()
    for first, last, _ in dropped_parts:
        drop.update(range(first, last + 1))
    net_start, net_end = section(lines, "NETS")
    spans = statement_spans(lines, net_start, net_end)
    dropped_nets = [span for span in spans if span[2].startswith(removed + "_")]
    for first, last, _ in dropped_nets:
        drop.update(range(first, last + 1))
    missing = [line for number, line in enumerate(lines) if number not in drop]
    missing[start] = f"COMPONENTS {len(parts) - len(dropped_parts)} ;"
    missing[net_start - sum(1 for n in drop if n < net_start)] = f"NETS {len(spans) - len(dropped_nets)} ;"
    write(os.path.join(outdir, "missing_cluster.def"), missing)

    # a spare NAND's output joined to a net of the design
    nand = next((name for name in sorted(components) if re.match(r"^spare_\d+_\d+_nand0$", name)), None)
    victim = next((span for span in spans if not span[2].startswith("spare_") and "(" in lines[span[0]]), None)
    if nand is None or victim is None:
        fail("no spare NAND or no design net to join it to")
    driving = list(lines)
    head = driving[victim[0]].split(" ( ", 1)
    driving[victim[0]] = f"{head[0]} ( {nand} Y ) ( {head[1]}"
    print(f"driving_output.def: {nand}/Y joined to net {victim[2]}")
    write(os.path.join(outdir, "driving_output.def"), driving)

    # a spare input off its tie
    pattern = re.compile(rf" \( {re.escape(nand)} A \)")
    tie = next((span for span in spans if span[2].startswith("spare_")
                and any(pattern.search(lines[n]) for n in range(span[0], span[1] + 1))), None)
    if tie is None:
        fail(f"no tie net holds {nand}/A")
    opened = list(lines)
    for number in range(tie[0], tie[1] + 1):
        opened[number] = pattern.sub("", opened[number])
    print(f"open_input.def: {nand}/A taken off net {tie[2]}")
    write(os.path.join(outdir, "open_input.def"), opened)


if __name__ == "__main__":
    main()
