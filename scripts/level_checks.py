#!/usr/bin/env python3
# ==============================================================================
# level_checks.py
# Partition utilization, partition channels and IR-drop sum
# ==============================================================================

# The IR-drop line reads the static worst drop that the sign-off command
# reported for each level and adds the two figures. It measures nothing
# itself.

import argparse
import json
import os
import re
import sys

UTILIZATION_MIN = 48.0
UTILIZATION_MAX = 52.0
CHANNEL_MAX_UM = 25.0
IR_DROP_MAX_PCT = 3.0

PARTITION = "clct_sector"
TOP = "clct"

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


class Missing(Exception):
    pass


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise Missing("%s: no file %s" % (what, path))
    with open(path) as file:
        return file.read()


def read_lef_sizes(paths):
    """Size and class of every LEF macro, by name."""
    sizes = {}
    for path in paths:
        name = None
        in_pin = False
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                sizes[name] = {"size": None, "class": ""}
            elif name is None:
                continue
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "END" and len(words) > 1:
                if words[1] == name:
                    name = None
                in_pin = False
            elif words[0] == "CLASS" and not in_pin:
                sizes[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                sizes[name]["size"] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def read_def(path):
    """Units, row extent and placed components of a DEF."""
    text = read_text(path, "DEF")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components = section(text, "COMPONENTS")
    if not units or components is None:
        raise Missing("DEF %s has no units or no components" % path)
    scale = float(units.group(1))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, count, step = (float(value) for value in match.groups()[1:])
        rows.append((x / scale, y / scale, (x + count * step) / scale, match.group(1)))

    # An unplaced component keeps its area but has no location.
    placed = []
    location = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for item in components.split(";"):
        words = item.split()
        if len(words) < 3 or words[0] != "-":
            continue
        match = location.search(item)
        if match:
            x, y, orient = match.groups()
            placed.append((words[1], words[2], float(x) / scale, float(y) / scale, orient))
        else:
            placed.append((words[1], words[2], None, None, None))
    return rows, placed


def read_ir_drop(path, level):
    """Worst static drop of one level, in percent, from a sign-off report."""
    try:
        report = json.loads(read_text(path, "sign-off report of %s" % level))
    except json.JSONDecodeError as error:
        raise Missing("sign-off report %s does not parse: %s" % (path, error))
    if report.get("top") != level:
        raise Missing("sign-off report %s is of %s, not %s" % (path, report.get("top"), level))
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or not check or check.get("status") not in ("pass", "fail"):
        raise Missing("sign-off report %s has no IR-drop result" % path)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise Missing("sign-off report %s has no ir_drop_pct figure" % path)
    return float(figure), report.get("verdict", "?")

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------


def utilization(def_path, lef_paths):
    sizes = read_lef_sizes(lef_paths)
    rows, placed = read_def(def_path)
    if not rows:
        raise Missing("DEF %s has no rows" % def_path)
    site = sizes.get(rows[0][3], {}).get("size")
    if site is None:
        raise Missing("no LEF size for site %s" % rows[0][3])
    height = site[1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Fill is left out, taps and antenna diodes are counted.
    cell_area = 0.0
    for name, master, _, _, _ in placed:
        cell = sizes.get(master)
        if cell is None or cell["size"] is None:
            raise Missing("no LEF size for %s (%s)" % (master, name))
        if cell["class"].startswith("CORE SPACER"):
            continue
        if cell["class"].startswith("BLOCK"):
            raise Missing("partition DEF %s holds a macro, %s" % (def_path, name))
        cell_area += cell["size"][0] * cell["size"][1]
    return 100.0 * cell_area / core_area, cell_area, core_area


def channels(def_path, partition_lef):
    sizes = read_lef_sizes([partition_lef])
    if sizes.get(PARTITION, {}).get("size") is None:
        raise Missing("partition LEF %s has no SIZE for %s" % (partition_lef, PARTITION))
    width, height = sizes[PARTITION]["size"]
    _, placed = read_def(def_path)

    boxes = []
    for name, master, x, y, orient in placed:
        if master != PARTITION:
            continue
        if x is None:
            raise Missing("partition %s is not placed in %s" % (name, def_path))
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((x, y, x + w, y + h, name.replace("\\", "")))
    if len(boxes) < 2:
        raise Missing("top DEF %s places %d partitions" % (def_path, len(boxes)))

    # Neighbours in the row: the next partition east that overlaps in y
    gaps = []
    boxes.sort()
    for index, west in enumerate(boxes):
        for east in boxes[index + 1:]:
            if east[1] < west[3] and west[1] < east[3]:
                gaps.append((east[0] - west[2], west[4], east[4]))
                break
    if not gaps:
        raise Missing("top DEF %s has no partitions side by side" % def_path)
    return gaps

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Floorplan and IR-drop targets across the two levels")
    parser.add_argument("--partition-def", required=True, help="final DEF of the partition")
    parser.add_argument("--top-def", required=True, help="final DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF")
    parser.add_argument("--partition-lef", required=True, help="abstract of the partition")
    parser.add_argument("--partition-report", required=True, help="sign-off report.json of the partition")
    parser.add_argument("--top-report", required=True, help="sign-off report.json of the top")
    args = parser.parse_args()

    misses = 0

    def line(target, figure, bar, met):
        nonlocal misses
        misses += 0 if met else 1
        print("%-30s %-44s %-16s %s" % (target, figure, bar, "met" if met else "MISS"))

    # The specification's 50% of the final partition, within two points
    band = "%.0f to %.0f %%" % (UTILIZATION_MIN, UTILIZATION_MAX)
    try:
        percent, cell_area, core_area = utilization(args.partition_def, args.lef)
        line("partition utilization", "%.2f %% (%.0f of %.0f um2)" % (percent, cell_area, core_area),
             band, UTILIZATION_MIN <= percent <= UTILIZATION_MAX)
    except Missing as error:
        line("partition utilization", "not measured: %s" % error, band, False)

    try:
        gaps = channels(args.top_def, args.partition_lef)
        widest = max(gap for gap, _, _ in gaps)
        narrowest = min(gap for gap, _, _ in gaps)
        listing = ", ".join("%.2f" % gap for gap, _, _ in gaps)
        line("partition channels", "%.2f um widest (%s)" % (widest, listing),
             "at most %.0f um" % CHANNEL_MAX_UM, widest <= CHANNEL_MAX_UM and narrowest >= 0.0)
        for gap, west, east in gaps:
            if gap > CHANNEL_MAX_UM or gap < 0.0:
                print("    channel %s to %s: %.2f um" % (west, east, gap))
    except Missing as error:
        line("partition channels", "not measured: %s" % error, "at most %.0f um" % CHANNEL_MAX_UM, False)

    try:
        top, top_verdict = read_ir_drop(args.top_report, TOP)
        partition, partition_verdict = read_ir_drop(args.partition_report, PARTITION)
        total = top + partition
        line("static IR drop, both levels", "%.4f %% (top %.4f + partition %.4f)" % (total, top, partition),
             "at most %.0f %%" % IR_DROP_MAX_PCT, total <= IR_DROP_MAX_PCT)
        print("    from %s (%s) and %s (%s)" % (args.top_report, top_verdict,
                                                 args.partition_report, partition_verdict))
    except Missing as error:
        line("static IR drop, both levels", "not measured: %s" % error, "at most %.0f %%" % IR_DROP_MAX_PCT, False)

    print("level checks: %s" % ("%d missed" % misses if misses else "all met"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
