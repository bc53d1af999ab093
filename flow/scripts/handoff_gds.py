"""Hierarchy of the merged GDS: the top holds four partitions and 17 SRAMs, each with its own layout."""

import sys

import klayout.db as db

EXPECTED = {
    "d2d_stripe": 4,
    "RM_IHPSG13_1P_256x48_c2_bm_bist": 16,
    "RM_IHPSG13_1P_256x32_c2_bm_bist": 1,
}
DIE_UM = (5280.48, 1323.0)


def placements(layout, cell, target, memo):
    """How many times target is placed under cell, arrays counted whole."""
    key = (cell.cell_index(), target)
    if key not in memo:
        total = 0
        for instance in cell.each_inst():
            copies = instance.na * instance.nb if instance.is_regular_array() else 1
            child = layout.cell(instance.cell_index)
            total += copies * (1 if child.name == target else placements(layout, child, target, memo))
        memo[key] = total
    return memo[key]


def main():
    path, top_name = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(path)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        failures.append(f"top cells {tops}, expected only {top_name}")
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL {path}: no cell {top_name}")
        return 1

    width, height = top.dbbox().width(), top.dbbox().height()
    print(f"{top_name}: {width:.2f} x {height:.2f} um")
    if abs(width - DIE_UM[0]) > 0.01 or abs(height - DIE_UM[1]) > 0.01:
        failures.append(f"outline {width:.2f} x {height:.2f} um, expected {DIE_UM[0]} x {DIE_UM[1]}")

    # A black box would be an empty cell or one without child cells.
    memo = {}
    for name, count in EXPECTED.items():
        cell = layout.cell(name)
        if cell is None:
            failures.append(f"no cell {name}")
            continue
        found = placements(layout, top, name, memo)
        children = len(list(cell.each_child_cell()))
        shapes = sum(cell.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
        print(f"{name}: placed {found} times, {children} child cells, shapes on {shapes} layers")
        if found != count:
            failures.append(f"{name} placed {found} times, expected {count}")
        if children == 0 or shapes == 0:
            failures.append(f"{name} has no layout of its own")

    for failure in failures:
        print(f"FAIL {failure}")
    print("GDS hierarchy:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
