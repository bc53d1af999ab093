"""Checks the hand-off folder and writes its MANIFEST.

Usage: handoff_check.py HANDOFF BUILD VIEW... (view names relative to HANDOFF)
"""

import hashlib
import pathlib
import re
import sys

LEVELS = ["d2d_stripe", "d2d_rx"]
PARTITION_VIEWS = ["d2d_stripe.lef", "d2d_stripe_slow.lib", "d2d_stripe_typ.lib", "d2d_stripe_fast.lib"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def stamp_sums(path):
    """{input path as written in the stamp: sha256} of a layout stage's stamp."""
    sums = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if match:
            sums[match.group(2)] = match.group(1)
    return sums


def in_build(build, name):
    """A stamp's 'build/...' path as a path under BUILD."""
    return build / name[len("build/"):]


def check_stage_chain(build, level, failures):
    """Walks a level's stamps back from its GDS to its synthesized netlist.

    Each layout stage's stamp lists the stamp of the stage before it, so the
    stage order is read from the stamps themselves. Every link must hold the
    current digest of the stamp it names, and the first stage must rest on the
    current netlist. Returns the stage names from first to last.
    """
    link = re.compile(rf"build/{level}/[A-Za-z0-9_]+/{level}\.stamp")
    stamp = build / f"{level}/final/{level}.gds.stamp"
    stages = []
    while True:
        if not stamp.is_file():
            failures.append(f"{level}: {stamp.relative_to(build)} is missing")
            return stages
        sums = stamp_sums(stamp)
        earlier = [name for name in sums if link.fullmatch(name)]
        if not earlier:
            break
        if len(earlier) > 1:
            failures.append(f"{level}: {stamp.relative_to(build)} names more than one earlier stage")
            return stages
        path = in_build(build, earlier[0])
        if not path.is_file() or digest(path) != sums[earlier[0]]:
            failures.append(f"{level}: {stamp.relative_to(build)} does not rest on the current {path.relative_to(build)}")
            return stages
        if path.parent.name in stages:
            failures.append(f"{level}: the stage chain returns to {path.parent.name}")
            return stages
        stages.insert(0, path.parent.name)
        stamp = path
    netlist = f"build/{level}/synth/{level}.v"
    if netlist not in sums:
        failures.append(f"{level}: the first stage ({stamp.relative_to(build)}) does not rest on {netlist}")
    elif not in_build(build, netlist).is_file() or digest(in_build(build, netlist)) != sums[netlist]:
        failures.append(f"{level}: {stamp.relative_to(build)} does not rest on the current {netlist}")
    print(f"{level}: synthesis -> {' -> '.join(stages)} -> GDS")
    return stages


def main():
    handoff, build = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    views = sys.argv[3:]
    failures = []

    # Every view present and not empty
    for name in views:
        path = handoff / name
        if not path.is_file():
            failures.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            failures.append(f"{name} is empty")

    # The partition views are those that the top's placement read
    place_stamp = build / "d2d_rx/place/d2d_rx.stamp"
    read_by_top = stamp_sums(place_stamp) if place_stamp.is_file() else {}
    if not read_by_top:
        failures.append(f"{place_stamp} is missing or lists no inputs")
    for name in PARTITION_VIEWS:
        copy = handoff / name
        if not copy.is_file() or name not in views:
            continue
        ours = digest(copy)
        source = build / "d2d_stripe/views" / name
        recorded = read_by_top.get(f"build/d2d_stripe/views/{name}")
        if recorded is None:
            failures.append(f"{name}: not among the inputs of the top's placement")
        elif ours != recorded:
            failures.append(f"{name}: differs from the view that the top's placement read")
        if not source.is_file() or digest(source) != ours:
            failures.append(f"{name}: differs from {source}")
        print(f"{name}: {ours[:16]} {'matches' if ours == recorded else 'does not match'} the top's placement stamp")

    # Each stage of both levels rests on the current stage before it
    for level in LEVELS:
        check_stage_chain(build, level, failures)
    views_sums = stamp_sums(build / "d2d_stripe/views/d2d_stripe.stamp") if (build / "d2d_stripe/views/d2d_stripe.stamp").is_file() else {}
    partition_final = build / "d2d_stripe/final/d2d_stripe.stamp"
    if not partition_final.is_file() or views_sums.get("build/d2d_stripe/final/d2d_stripe.stamp") != digest(partition_final):
        failures.append("the partition views do not rest on the current routed partition")
    gds_sums = stamp_sums(build / "d2d_rx/final/d2d_rx.gds.stamp")
    partition_gds = build / "d2d_stripe/final/d2d_stripe.gds"
    if gds_sums.get("build/d2d_stripe/final/d2d_stripe.gds") != digest(partition_gds):
        failures.append("the top's GDS was not merged with the current partition GDS")
    if (handoff / "d2d_rx.gds").is_file() and digest(handoff / "d2d_rx.gds") != digest(build / "d2d_rx/final/d2d_rx.gds"):
        failures.append("d2d_rx.gds differs from the top's merged GDS")

    # Supply pins and blockages of the top's abstract
    lef = handoff / "d2d_rx.lef"
    if lef.is_file():
        text = lef.read_text()
        for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            if not re.search(rf"PIN {pin}\s+DIRECTION INOUT ;\s+USE {use} ;", text):
                failures.append(f"d2d_rx.lef: no supply pin {pin}")
        obstructions = re.search(r"^  OBS\n(.*?)^  END", text, re.S | re.M)
        layers = re.findall(r"LAYER (\S+) ;", obstructions.group(1)) if obstructions else []
        print(f"d2d_rx.lef: obstructions on {' '.join(layers)}")
        if not layers or "TopMetal2" in layers:
            failures.append("d2d_rx.lef: obstructions missing, or over the TopMetal2 supply straps")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        (handoff / "MANIFEST").unlink(missing_ok=True)
        print("Hand-off: FAIL")
        return 1

    lines = [f"{digest(handoff / name)}  {name}" for name in sorted(views)]
    (handoff / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"Hand-off: PASS, {len(views)} views in {handoff / 'MANIFEST'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
