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
    if len(sys.argv) != 3:
        fail("usage: sram_wells.py TOP.gds WORKDIR")
    gds, work = (os.path.abspath(path) for path in sys.argv[1:])
    kit = os.environ.get("PDK_ROOT", "")
    deck = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc")
    for path in (gds, deck):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(work, exist_ok=True)

    # SRAM footprint, with 10 um around it
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    boxes = [instance.dbbox() for instance in top.each_inst()
             if instance.cell.name == "RM_IHPSG13_1P_256x32_c2_bm_bist"]
    if len(boxes) != 1:
        fail(f"expected one pass-map SRAM in {gds}, found {len(boxes)}")
    box = boxes[0].enlarged(10.0, 10.0)
    cut = layout.clip(top.cell_index(), box)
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
