#!/usr/bin/env python3
"""Well rules of the kit's deck on the top's layout around the pass-map SRAM.

In the layout that the sign-off command checks at the top, the SRAM's
footprint holds 132 n-well shapes and none of the SRAM's taps or diffusion,
and the deck's NW.b1 marks the p-well between them. This check cuts the SRAM
and its surroundings out of the top's own GDS, runs the kit's deck (tables
nwell and nbulay) on it, and fails on any marker.
"""

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: sram_wells.py TOP.gds DEF WORKDIR")
    gds, def_file, work = (os.path.abspath(path) for path in sys.argv[1:])
    kit = os.environ.get("PDK_ROOT", "")
    deck = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc")
    for path in (gds, def_file, deck):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(work, exist_ok=True)

    # SRAM footprint from the DEF, with 10 um around it
    box = None
    units = 1000.0
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if "RM_IHPSG13_1P_256x32_c2_bm_bist" not in line:
                continue
            words = line.replace("(", " ").replace(")", " ").split()
            for marker in ("PLACED", "FIXED"):
                if marker in words:
                    at = words.index(marker)
                    x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                    box = db.DBox(x - 10.0, y - 10.0, x + 416.64 + 10.0, y + 118.78 + 10.0)
    if box is None:
        fail("no pass-map SRAM in the DEF")

    layout = db.Layout()
    layout.read(gds)
    cut = layout.clip(layout.top_cell().cell_index(), box)
    layout.cell(cut).name = "SRAM_WELLS"
    options = db.SaveLayoutOptions()
    options.add_cell(cut)
    clip = os.path.join(work, "sram_wells.gds")
    layout.write(clip, options)

    report = os.path.join(work, "sram_wells.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={clip}", "-rd", f"report={report}",
               "-rd", "topcell=SRAM_WELLS", "-rd", "thr=2", "-rd", "run_mode=deep",
               "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_offgrid=true",
               "-rd", "no_angle=true", "-rd", "no_pin=true", "-rd", "no_forbidden=true",
               "-rd", "tables=nwell nbulay"]
    with open(os.path.join(work, "sram_wells.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(report):
        fail(f"the deck did not finish, see {work}/sram_wells.log")

    items = ElementTree.parse(report).getroot().find("items")
    if items is None:
        fail(f"no item section in {report}")
    count = len(items.findall("item"))
    print(f"SRAM wells: {count} markers in {box.width():.1f} x {box.height():.1f} um around the pass-map SRAM")
    if count:
        fail("well rules broken around the pass-map SRAM")
    print("SRAM wells: pass")


if __name__ == "__main__":
    main()
