#!/usr/bin/env python3
# ==============================================================================
# net_lengths.py : routed lengths of nets in two DEFs
# ==============================================================================
"""Compare the routed wires of the nets that match a pattern in two DEFs.

Prints each net's length by layer in both, and the count, median and longest
length. Exits 1 if a net is missing from either DEF, has no routed wire, or
if --same is given and any net's wires differ between the two.
"""

import argparse
import fnmatch
import re
import statistics
import sys


def routed_nets(path, patterns):
    nets = {}
    units = 1000
    in_nets = False
    current = None
    text = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                if current is not None:
                    nets[current] = " ".join(text)
                in_nets = False
            elif in_nets and words[0] == "-":
                if current is not None:
                    nets[current] = " ".join(text)
                name = words[1].replace("\\", "")
                current = name if any(fnmatch.fnmatchcase(name, p) for p in patterns) else None
                text = [line.strip()]
            elif in_nets and current is not None:
                text.append(line.strip())
    return nets, units


def layer_lengths(text, units):
    lengths = {}
    parts = re.split(r"\+ ROUTED|\bNEW\b", text)[1:]
    for part in parts:
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        previous = None
        for x, y in points:
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - previous[0])
                                                            + abs(point[1] - previous[1])) / units
            previous = point
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", nargs="+", required=True, help="net name patterns")
    parser.add_argument("--same", action="store_true", help="fail where a net's wires differ")
    args = parser.parse_args()

    before, before_units = routed_nets(args.before, args.nets)
    after, after_units = routed_nets(args.after, args.nets)
    if not before:
        sys.exit("net_lengths: no net of %s matches %s" % (args.before, " ".join(args.nets)))
    faults = []
    totals = {"before": [], "after": []}
    for name in sorted(before):
        if name not in after:
            faults.append("%s is missing from %s" % (name, args.after))
            continue
        first = layer_lengths(before[name], before_units)
        second = layer_lengths(after[name], after_units)
        if not first or not second:
            faults.append("%s has no routed wire" % name)
            continue
        totals["before"].append(sum(first.values()))
        totals["after"].append(sum(second.values()))
        changed = before[name] != after[name]
        if changed and args.same:
            faults.append("%s: wires differ" % name)
        print("%-20s %-8s %s | %s" % (
            name, "changed" if changed else "same",
            ", ".join("%s %.0f" % (layer, length) for layer, length in sorted(first.items())),
            ", ".join("%s %.0f" % (layer, length) for layer, length in sorted(second.items()))))
    for name in sorted(set(after) - set(before)):
        faults.append("%s is missing from %s" % (name, args.before))
    for label, values in totals.items():
        if values:
            print("%s: %d nets, total %.0f um, median %.0f um, longest %.0f um"
                  % (label, len(values), sum(values), statistics.median(values), max(values)))
    for fault in faults:
        print("fault: " + fault)
    print("net_lengths: %s, %d nets, %d faults" % ("FAIL" if faults else "PASS", len(before), len(faults)))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
