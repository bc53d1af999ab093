#!/usr/bin/env python3
"""The kit's antenna rules on a GDS, with diodes counted only where they protect.

The kit's antenna deck credits a gate with a diode that any metal of its net
joins, so a gate whose diode is reached only through a higher metal passes,
although the lower metals charge it before that metal exists. This check
writes a copy of the deck in which a layer's area counts for every net that
has no diode joined at that layer yet, runs it on the layout, and lists the
markers by rule. It fails when the deck can't be rewritten or doesn't finish,
and on any marker.
"""

import collections
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Each rewrite must match exactly once, or the deck has changed under us.
REWRITES = [
    # the diode flag of Ant.e is never set, so every gate takes the diode-less limit
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # each layer's ratio sees the diode layer as well
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    # and counts the layer's area only while no diode is joined
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', (area(d) > 0.16 ? 0 : area(#{var})) / area)\""),
]


def main():
    if len(sys.argv) != 4:
        fail("usage: antenna_strict.py LAYOUT.gds TOPCELL WORKDIR")
    gds, topcell, work = os.path.abspath(sys.argv[1]), sys.argv[2], os.path.abspath(sys.argv[3])
    decks = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    deck = os.path.join(decks, "antenna.drc")
    for path in (gds, deck):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(work, exist_ok=True)

    with open(deck) as stream:
        text = stream.read()
    for old, new in REWRITES:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck holds {text.count(old)} copies of {old!r}, expected 1")
        text = text.replace(old, new)
    # The copy lives in the work folder, so the deck's own folder is named for its includes.
    lines = text.split("\n")
    folders = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(folders) != 1:
        fail(f"the kit's antenna deck sets script_dir {len(folders)} times, expected 1")
    lines[folders[0]] = f"  script_dir = '{decks}'"
    strict = os.path.join(work, "antenna_strict.drc")
    with open(strict, "w") as stream:
        stream.write("\n".join(lines))

    report = os.path.join(work, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", strict, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
               "-rd", f"report={report}"]
    with open(os.path.join(work, "antenna_strict.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3 * 3600)
        except subprocess.TimeoutExpired:
            fail(f"the deck ran past three hours, see {work}/antenna_strict.log")
    if result.returncode != 0 or not os.path.isfile(report):
        fail(f"the deck did not finish, see {work}/antenna_strict.log")

    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        fail(f"no item section in {report}")
    rules = collections.Counter(item.findtext("category", "").strip("'") for item in items.findall("item"))
    total = sum(rules.values())
    print(f"Strict antenna rules on {topcell}: {total} markers")
    for rule, count in sorted(rules.items()):
        print(f"  {rule:40s} {count:6d}")
    if total:
        fail(f"antenna rules broken in {topcell}, see {report}")
    print("Strict antenna rules: pass")


if __name__ == "__main__":
    main()
