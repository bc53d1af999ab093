#!/usr/bin/env python3
"""Control outputs must be known after the shortest resets, in four-state simulation."""

import argparse
import os
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SRAM_MODELS = {
    "d2d_stripe": ["RM_IHPSG13_1P_256x48_c2_bm_bist.v"],
    "d2d_rx": ["RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"],
}
RTL_FOLDERS = {
    "d2d_stripe": ["tb/cells", "rtl/common", "rtl/stripe"],
    "d2d_rx": ["tb/cells", "rtl/common", "rtl/stripe", "rtl/top"],
}
TESTBENCH = {"d2d_stripe": "reset_tb_stripe", "d2d_rx": "reset_tb_top"}


def sources(arguments):
    files = []
    swaps = dict(swap.split("=", 1) for swap in arguments.swap)
    if arguments.netlist:
        files.append(os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"))
        files.append(os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"))
        if arguments.partition:
            files.append(arguments.partition)
        files.append(arguments.netlist)
    else:
        for folder in RTL_FOLDERS[arguments.level]:
            for name in sorted(os.listdir(os.path.join(REPOSITORY, folder))):
                if name.endswith(".sv"):
                    path = os.path.join(folder, name)
                    files.append(swaps.pop(path, os.path.join(REPOSITORY, path)))
    if swaps:
        raise SystemExit(f"reset check: no such source to replace: {' '.join(swaps)}")
    sram = os.path.join(KIT, "sg13g2_sram", "verilog")
    files += [os.path.join(sram, name) for name in SRAM_MODELS[arguments.level]]
    files.append(os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    files.append(os.path.join(REPOSITORY, "tests", "reset", TESTBENCH[arguments.level] + ".sv"))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"reset check: missing {' '.join(missing)}")
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TESTBENCH))
    parser.add_argument("--netlist", help="gate netlist of the level; the RTL when not given")
    parser.add_argument("--partition", help="gate netlist of d2d_stripe, inside a top netlist")
    parser.add_argument("--swap", action="append", default=[], metavar="SOURCE=COPY",
                        help="simulate a copy in place of one RTL source")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.level == "d2d_rx" and arguments.netlist and not arguments.partition:
        raise SystemExit("reset check: a top netlist needs the partition's netlist")
    os.makedirs(arguments.build, exist_ok=True)

    file_list = os.path.join(arguments.build, "files.f")
    with open(file_list, "w") as handle:
        handle.write("+define+FUNCTIONAL\n")
        handle.write("\n".join(sources(arguments)) + "\n")

    view = "gates" if arguments.netlist else "rtl"
    log = os.path.join(arguments.build, "reset.log")
    with open(log, "w") as handle:
        result = subprocess.run([os.path.join(REPOSITORY, "tools", "sim", "simulate.sh"), file_list,
                                 TESTBENCH[arguments.level], str(arguments.seed), view],
                                stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = handle.read().splitlines()
    report = [line for line in lines if line.startswith("reset check:") or " is " in line]
    sys.stdout.write("".join(line + "\n" for line in report[:40]))
    passed = result.returncode == 0 and "reset check: pass" in lines
    where = f"{arguments.level} {view}" + (f" {arguments.netlist}" if arguments.netlist else "")
    if not passed:
        if not report:
            sys.stdout.write("".join(line + "\n" for line in lines[-20:]))
        print(f"reset check: FAIL on {where} (exit {result.returncode}), see {log}")
        return 1
    print(f"reset check: pass on {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
