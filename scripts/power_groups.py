#!/usr/bin/env python3
# ==============================================================================
# power_groups.py : workload power by unit and by class
# ==============================================================================

import argparse
import collections
import json
import re
import sys

# The sign-off report's own split, in mW
FIGURES = (("clock tree", "clock_power_mw"), ("registers", "sequential_power_mw"),
           ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw"),
           ("total", "power_mw"))


def read_figures(path):
    with open(path) as report:
        figures = json.load(report)["figures"]
    missing = [key for _, key in FIGURES if key not in figures]
    if missing:
        sys.exit(f"power_groups: {path}: no {', '.join(missing)}")
    return figures


def unit_of(instance):
    name = instance.replace("\\", "")
    parts = re.split(r"[./]", name)
    if len(parts) == 1:
        return "(level's own cells)"
    return re.sub(r"\[\d+\]$", "[*]", parts[0])


def read(path):
    units = collections.defaultdict(collections.Counter)
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_groups: {path}: unexpected header {header}")
        total_column = header.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_groups: {path}:{number}: {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            units[unit_of(instance)][cell] += float(fields[total_column]) * 1e3
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-report", required=True)
    parser.add_argument("--after-report", required=True)
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()

    before = read(args.before)
    after = read(args.after)

    def unit_sum(units, name):
        return sum(units.get(name, {}).values())

    names = sorted(set(before) | set(after), key=lambda name: -unit_sum(before, name))
    shown = names[:args.rows]
    width = max(len(name) for name in shown + ["other units"]) + 2

    rule = "=" * width + "  " + "  ".join(["=========="] * 3)
    print(rule)
    print(f"{'Unit':{width}s}  {'Before':>10s}  {'After':>10s}  {'Change':>10s}")
    print(rule)
    for name in shown:
        old, new = unit_sum(before, name), unit_sum(after, name)
        print(f"{name:{width}s}  {old:10.3f}  {new:10.3f}  {new - old:+10.3f}")
    rest_old = sum(unit_sum(before, name) for name in names[args.rows:])
    rest_new = sum(unit_sum(after, name) for name in names[args.rows:])
    if names[args.rows:]:
        print(f"{'other units':{width}s}  {rest_old:10.3f}  {rest_new:10.3f}  {rest_new - rest_old:+10.3f}")
    print(rule)
    print()

    print(rule)
    print(f"{'Class':{width}s}  {'Before':>10s}  {'After':>10s}  {'Change':>10s}")
    print(rule)
    figures = [read_figures(args.before_report), read_figures(args.after_report)]
    for kind, key in FIGURES:
        old, new = figures[0][key], figures[1][key]
        print(f"{kind:{width}s}  {old:10.3f}  {new:10.3f}  {new - old:+10.3f}")
    print(rule)

if __name__ == "__main__":
    main()
