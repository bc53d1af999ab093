#!/usr/bin/env python3
"""Slack after routing and router markers of each level, judged against signoff/pending.

    route_gate.py --build BUILD --pending signoff/pending LEVEL [LEVEL ...]

Keys of the pending file's rows, which may end in * or stop after any part:

    route_slack/LEVEL/MODE/CORNER/SIDE    worst slack of the final, extracted timing
    route_markers/LEVEL/STAGE             markers left by detailed routing (route) or the post-route ECO (eco)
"""

import argparse
import fnmatch
import os
import re
import sys

CHECKS = ("route_slack", "route_markers")
SCENES = {
    "slow": ("func", "slow"),
    "fast": ("func", "fast"),
    "shift_slow": ("shift", "slow"),
    "shift_fast": ("shift", "fast"),
}
SIDES = ("setup", "hold")
TIMING_HEADER = "== routed, extracted"
SLACK_LINE = re.compile(r"^(\S+)\s+(setup|hold)\s+worst\s+(-?\d+\.\d+)\s+tns\s+(-?\d+\.\d+)$")
SLACK_START = re.compile(r"^\S+\s+(setup|hold)\b")
ROUTE_MARKERS = re.compile(r"^Router markers left after mending: (\d+)$")
ROUTE_MARKERS_START = "Router markers left after mending:"
ECO_MARKERS = re.compile(r"\brouter markers\s+(\d+)\s+\(")
ECO_MARKERS_START = re.compile(r"\brouter markers\b")
NO_ECO = re.compile(r"^No ECO is set for (\S+), so the routed database passes unchanged\.$")


class ReportError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path, encoding="utf-8", errors="replace") as stream:
        return stream.read().splitlines()


def slack_items(build, level):
    """Worst slack of each scene and side in the final stage's report, in ns."""
    path = os.path.join(build, level, "final", f"{level}.timing.rpt")
    lines = read_lines(path)
    if lines.count(TIMING_HEADER) != 1:
        raise ReportError(f"{path} holds {lines.count(TIMING_HEADER)} blocks '{TIMING_HEADER}', not 1")
    start = lines.index(TIMING_HEADER) + 1
    end = next((number for number in range(start, len(lines)) if lines[number].startswith("== ")), len(lines))

    found = {}
    for number in range(start, end):
        line = lines[number]
        if not SLACK_START.match(line):
            continue
        match = SLACK_LINE.match(line)
        if not match:
            raise ReportError(f"{path}:{number + 1}: can't read '{line}'")
        scene, side, worst = match.group(1), match.group(2), match.group(3)
        if scene not in SCENES:
            raise ReportError(f"{path}:{number + 1}: unknown scene {scene}")
        if (scene, side) in found:
            raise ReportError(f"{path}:{number + 1}: {scene} {side} a second time")
        found[(scene, side)] = worst

    items = []
    for scene, (mode, corner) in SCENES.items():
        for side in SIDES:
            if (scene, side) not in found:
                raise ReportError(f"{path}: no {side} slack of scene {scene}")
            worst = found[(scene, side)]
            # A slack that rounds to -0.000 is still negative.
            items.append((f"route_slack/{level}/{mode}/{corner}/{side}", not worst.startswith("-"),
                          f"worst {worst} ns"))
    return items


def marker_items(build, level):
    """Markers that the route stage left after mending, and those of the ECO stage where it reroutes."""
    path = os.path.join(build, level, "route", f"{level}.log")
    counts = []
    for number, line in enumerate(read_lines(path)):
        if line.startswith(ROUTE_MARKERS_START):
            match = ROUTE_MARKERS.match(line)
            if not match:
                raise ReportError(f"{path}:{number + 1}: can't read '{line}'")
            counts.append(int(match.group(1)))
    if len(counts) != 1:
        raise ReportError(f"{path} holds {len(counts)} counts of markers left after mending, not 1")
    items = [(f"route_markers/{level}/route", counts[0] == 0, f"{counts[0]} markers")]

    path = os.path.join(build, level, "eco", f"{level}.rpt")
    lines = read_lines(path)
    if lines and NO_ECO.match(lines[0]):
        if NO_ECO.match(lines[0]).group(1) != level or len(lines) != 1:
            raise ReportError(f"{path}: can't read '{lines[0]}'")
        return items
    counts = []
    for number, line in enumerate(lines):
        if ECO_MARKERS_START.search(line):
            match = ECO_MARKERS.search(line)
            if not match:
                raise ReportError(f"{path}:{number + 1}: can't read '{line}'")
            counts.append(int(match.group(1)))
    if len(counts) != 1:
        raise ReportError(f"{path} holds {len(counts)} counts of router markers, not 1")
    items.append((f"route_markers/{level}/eco", counts[0] == 0, f"{counts[0]} markers"))
    return items


def read_pending(path):
    """Rows of this check's keys: (line number, key, reason)."""
    rows = []
    for number, line in enumerate(read_lines(path)):
        fields = line.split(None, 1)
        if not fields:
            continue
        key = fields[0]
        if ":" in key or key.split("/")[0] not in CHECKS:
            continue
        rows.append((number + 1, key, fields[1].strip() if len(fields) > 1 else ""))
    return rows


def covers(key, item):
    return fnmatch.fnmatchcase(item, key) or fnmatch.fnmatchcase(item, key + "/*")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    failures = 0
    items = []
    for level in arguments.levels:
        for reader in (slack_items, marker_items):
            try:
                items.extend(reader(arguments.build, level))
            except ReportError as error:
                print(f"FAIL can't judge {level}: {error}")
                failures += 1
    try:
        rows = read_pending(arguments.pending)
    except ReportError as error:
        print(f"FAIL can't read the pending list: {error}")
        rows = []
        failures += 1

    used = set()
    for item, passed, figure in items:
        if passed:
            print(f"PASS {item}  {figure}")
            continue
        listed = [row for row in rows if covers(row[1], item)]
        if listed:
            used.update(row[0] for row in listed)
            print(f"OPEN {item}  {figure}, listed in {arguments.pending} line {listed[0][0]}")
        else:
            print(f"FAIL {item}  {figure}")
            failures += 1

    for number, key, reason in rows:
        if not reason:
            print(f"FAIL {arguments.pending} line {number}: {key} gives no reason")
            failures += 1
        if number not in used:
            print(f"FAIL {arguments.pending} line {number}: nothing fails under {key}, so the row must go")
            failures += 1

    if failures:
        print(f"route gate FAIL, {failures} failures")
        return 1
    print(f"route gate {'OPEN' if used else 'PASS'}, {len(items)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
