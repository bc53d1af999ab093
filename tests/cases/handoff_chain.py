"""Self-test of the hand-off check's stage chain on a made-up build folder.

Usage: handoff_chain.py WORK

Builds stamps for synthesis -> place -> cts -> route -> final -> GDS in
WORK, sees the chain pass, then spoils it four ways and sees each fail.
Exits non-zero if the good chain fails or any spoiled one passes.
"""

import hashlib
import pathlib
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow/scripts"))
import handoff_check  # noqa: E402

LEVEL = "blk"
STAGES = ["place", "cts", "route", "final"]


def sha(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def make_tree(build, netlist_link=True):
    shutil.rmtree(build, ignore_errors=True)
    netlist = build / f"{LEVEL}/synth/{LEVEL}.v"
    netlist.parent.mkdir(parents=True)
    netlist.write_text("module blk; endmodule\n")
    before = netlist
    for stage in STAGES + ["final.gds"]:
        folder, suffix = (stage.split(".")[0], ".gds") if "." in stage else (stage, "")
        stamp = build / f"{LEVEL}/{folder}/{LEVEL}{suffix}.stamp"
        stamp.parent.mkdir(parents=True, exist_ok=True)
        link = f"{sha(before)}  build/{before.relative_to(build)}\n" if netlist_link or before != netlist else ""
        stamp.write_text(f"{link}{'0' * 64}  flow/scripts/{folder}.tcl\nsettings x\n")
        before = stamp


def failures_of(build):
    failures = []
    handoff_check.check_stage_chain(build, LEVEL, failures)
    return failures


def main():
    build = pathlib.Path(sys.argv[1]) / "build"
    bad = 0

    make_tree(build)
    if failures_of(build):
        print(f"FAIL the good chain fails: {failures_of(build)}")
        bad += 1

    spoilers = {
        "a stage redone after the next one": lambda: (build / f"{LEVEL}/cts/{LEVEL}.stamp").write_text(
            (build / f"{LEVEL}/cts/{LEVEL}.stamp").read_text() + "changed\n"),
        "the netlist changed after placement": lambda: (build / f"{LEVEL}/synth/{LEVEL}.v").write_text("changed\n"),
        "a stage's stamp missing": lambda: (build / f"{LEVEL}/route/{LEVEL}.stamp").unlink(),
        "a first stage that does not name the netlist": lambda: make_tree(build, netlist_link=False),
    }
    for name, spoil in spoilers.items():
        make_tree(build)
        spoil()
        found = failures_of(build)
        print(f"{name}: {'fails as it must' if found else 'PASSES, which is wrong'} {found}")
        if not found:
            bad += 1
    print("handoff chain self-test:", "FAIL" if bad else "PASS")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
