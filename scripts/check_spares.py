#!/usr/bin/env python3
"""Spare-cell clusters of a level, checked on its DEF.

Every standard cell must lie within the reach of a cluster's center (Manhattan
distance from the cell's center to the mean of the cluster's cell centers),
the spares must take 1 to 2% of the level's cell area, no spare output may
drive anything, and every spare input must be tied, the register's reset high
and its clock, data, scan data and scan enable low. Fill and tap cells and the
spares with their ties are not counted as the level's cells; antenna diodes
are. The check fails on anything it can't read.

    check_spares.py LEVEL.def CELLS.lef [MACROS.lef ...]
"""

import re
import sys

REACH_UM = 150.0
SHARE_MIN = 1.0
SHARE_MAX = 2.0
TIE_FANOUT = 8
SPARE_NAME = re.compile(r"^(spare_\d+_\d+)_([a-z]+)(\d+)$")
TIES = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}
HIGH_PINS = {"RESET_B"}
LOW_PINS = {"CLK", "D", "SCD", "SCE"}
NOT_LOGIC = {"SPACER", "WELLTAP"}


class Failure(Exception):
    pass


def read_lef(path, masters):
    """Size, class and signal pins of every MACRO."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"can't read {path}: {error}")
    macro = None
    pin = None
    properties = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or properties:
            properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "MACRO" and macro is None:
            macro = {"name": words[1], "class": [], "size": None, "pins": {}}
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"] and pin is None:
            if macro["size"] is None or not macro["class"]:
                raise Failure(f"{path}:{number}: macro {macro['name']} without SIZE or CLASS")
            masters[macro["name"]] = macro
            macro = None
        elif words[0] == "PIN" and pin is None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            if pin["direction"] is None:
                raise Failure(f"{path}:{number}: pin {pin['name']} of {macro['name']} without DIRECTION")
            macro["pins"][pin["name"]] = pin
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is None and words[0] == "CLASS":
            macro["class"] = [word for word in words[1:] if word != ";"]
        elif pin is None and words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise Failure(f"{path}:{number}: unreadable SIZE")
            macro["size"] = (float(words[1]), float(words[3]))
    if macro is not None:
        raise Failure(f"{path}: macro {macro['name']} has no END")


def statements(lines, start, section):
    """The '- ...' statements of a DEF section as word lists, and its declared count."""
    header = lines[start].split()
    count = int(header[1])
    found = []
    words = None
    for number in range(start + 1, len(lines)):
        line = lines[number].split()
        if not line:
            continue
        if line[0] == "END" and len(line) > 1 and line[1] == section:
            if words is not None:
                raise Failure(f"DEF line {number + 1}: {section} ends inside a statement")
            if len(found) != count:
                raise Failure(f"{section} declares {count} and holds {len(found)}")
            return found
        if words is None:
            if line[0] != "-":
                raise Failure(f"DEF line {number + 1}: unparsed line in {section}")
            words = []
        words.extend(line)
        if words[-1] == ";":
            found.append(words)
            words = None
    raise Failure(f"{section} has no END")


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"can't read {path}: {error}")
    units = None
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            sections[words[0]] = number
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise Failure(f"{path} has no {name} section")
    if units is None:
        raise Failure(f"{path} has no UNITS")

    components = {}
    for words in statements(lines, sections["COMPONENTS"], "COMPONENTS"):
        name, master = words[1], words[2]
        if "PLACED" in words or "FIXED" in words or "COVER" in words:
            at = words.index("(")
            x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
            orient = words[at + 4]
        else:
            x = y = orient = None
        components[name] = {"master": master, "x": x, "y": y, "orient": orient}

    nets = {}
    for words in statements(lines, sections["NETS"], "NETS"):
        name = words[1]
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            if words[index + 3] != ")":
                raise Failure(f"net {name}: unreadable connection")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        nets[name] = pins
    return components, nets


def check(def_path, lef_paths):
    masters = {}
    for path in lef_paths:
        read_lef(path, masters)
    components, nets = read_def(def_path)

    unknown = sorted({part["master"] for part in components.values()} - set(masters))
    if unknown:
        raise Failure(f"masters missing from the LEFs: {' '.join(unknown[:5])}")

    failures = []

    def center(part):
        if part["x"] is None:
            raise Failure(f"unplaced component of master {part['master']}")
        width, height = masters[part["master"]]["size"]
        if part["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return part["x"] + width / 2, part["y"] + height / 2

    # cells, clusters and areas
    logic = []
    clusters = {}
    logic_area = spare_area = 0.0
    for name, part in components.items():
        master = masters[part["master"]]
        if master["class"][0] != "CORE":
            continue
        area = master["size"][0] * master["size"][1]
        match = SPARE_NAME.match(name)
        if name.startswith("spare_"):
            if not match:
                raise Failure(f"spare {name} does not follow spare_COLUMN_ROW_KINDN")
            clusters.setdefault(match.group(1), []).append(center(part))
            spare_area += area
        elif len(master["class"]) < 2 or master["class"][1] not in NOT_LOGIC:
            logic.append((name, *center(part)))
            logic_area += area
    if not clusters:
        raise Failure("no spare cells")
    if not logic:
        raise Failure("no standard cells")

    centers = [(cluster, sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
               for cluster, cells in sorted(clusters.items())]

    # reach
    farthest = (0.0, None, None)
    far = 0
    for name, x, y in logic:
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, cx, cy in centers)
        if distance > REACH_UM:
            far += 1
        if distance > farthest[0]:
            farthest = (distance, name, cluster)
    if far:
        failures.append(f"{far} cells lie over {REACH_UM:.0f} um from the nearest cluster, the farthest "
                        f"{farthest[1]} at {farthest[0]:.1f} um from the nearest cluster ({farthest[2]})")

    # share
    share = 100.0 * spare_area / logic_area
    if not SHARE_MIN <= share <= SHARE_MAX:
        failures.append(f"spare share {share:.2f}% outside {SHARE_MIN} to {SHARE_MAX}%")

    # connections of the spares
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    outputs = inputs = 0
    for name, part in components.items():
        if not name.startswith("spare_"):
            continue
        master = masters[part["master"]]
        for pin_name, pin in master["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin_name))
            if pin["direction"] == "OUTPUT":
                outputs += 1
                loads = [other for other in nets.get(net, []) if other != (name, pin_name)]
                if part["master"] in TIES:
                    strangers = [other for other in loads if not other[0].startswith("spare_")
                                 or masters[components[other[0]]["master"]]["pins"][other[1]]["direction"]
                                 != "INPUT"]
                    if strangers:
                        failures.append(f"spare output {name}/{pin_name} drives {strangers[0][0]}/{strangers[0][1]}"
                                        " that is not a spare input")
                    elif len(loads) > TIE_FANOUT:
                        failures.append(f"spare output {name}/{pin_name} drives {len(loads)} inputs")
                elif loads:
                    failures.append(f"spare output {name}/{pin_name} is on net {net} with {len(loads)} other pins"
                                    f" ({loads[0][0]}/{loads[0][1]} first)")
            elif pin["direction"] == "INPUT":
                inputs += 1
                drivers = [other for other in nets.get(net, [])
                           if other[0] in components and components[other[0]]["master"] in TIES
                           and other[0].startswith("spare_")
                           and other[1] == TIES[components[other[0]]["master"]][0]]
                if net is None:
                    failures.append(f"spare input {name}/{pin_name} is on no net")
                    continue
                if len(drivers) != 1 or len(nets[net]) > TIE_FANOUT + 1:
                    failures.append(f"spare input {name}/{pin_name} is not tied by a spare tie cell (net {net})")
                    continue
                level = TIES[components[drivers[0][0]]["master"]][1]
                wanted = "high" if pin_name in HIGH_PINS else "low" if pin_name in LOW_PINS else level
                if level != wanted:
                    failures.append(f"spare input {name}/{pin_name} is tied {level}, not {wanted}")

    print(f"{def_path}")
    print(f"clusters {len(centers)}, spare cells {sum(len(cells) for cells in clusters.values())}, "
          f"{outputs} outputs and {inputs} inputs checked")
    print(f"standard cells {len(logic)}, {logic_area:.1f} um2; spares {spare_area:.1f} um2, {share:.2f}%")
    print(f"farthest cell {farthest[1]}, {farthest[0]:.1f} um from {farthest[2]} (Manhattan, reach {REACH_UM:.0f} um)")
    return failures


def main():
    if len(sys.argv) < 3:
        print("FAIL usage: check_spares.py LEVEL.def CELLS.lef [MACROS.lef ...]")
        return 1
    try:
        failures = check(sys.argv[1], sys.argv[2:])
    except (Failure, ValueError, IndexError, KeyError) as error:
        print(f"FAIL can't check {sys.argv[1]}: {error!r}")
        return 1
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
