#!/usr/bin/env python3
# ==============================================================================
# scan_lengths.py : chain lengths for the scan shift simulation
# ==============================================================================

# The lengths come from the chain list of the stitching step, and its log
# lines give each chain's ports. Every scan flop of the placed netlist must be
# on exactly one listed chain, because a flop left off the chains would pass
# the shift test unseen. Flops that an ECO stitched into a chain of the
# routed level are added from the ECO's insert list, which names the two
# flops of the chain that they stand between.

import argparse
import re
import sys

CHAIN_LINE = re.compile(
    r"scan_stitch: chain (\d+) \((\w+)\[(\d+)\] to (\w+)\[(\d+)\], (\w+)\) has (\d+) flops")
SPARE_FLOP = re.compile(r"spare_\d+_flop$")
SCAN_FLOP = re.compile(r"^\s*sky130_fd_sc_hd__sdf\w+\s+(\\\S+|\S+)\s*\(")


def fail(message):
    print(f"scan_lengths: {message}", file=sys.stderr)
    sys.exit(1)


def read_insert(path):
    """Flops that an ECO added to one chain, between two of its flops."""
    after, added, before = [], [], []
    with open(path) as insert:
        for number, line in enumerate(insert, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in ("after", "new", "before"):
                fail(f"{path}:{number}: unread line {line.strip()!r}")
            name = fields[1].replace("\\", "")
            {"after": after, "new": added, "before": before}[fields[0]].append(name)
    if len(after) != 1 or len(before) != 1 or not added:
        fail(f"{path}: {len(after)} after, {len(added)} new and {len(before)} before lines, "
             "not one, some and one")
    if len(set(added)) != len(added):
        fail(f"{path}: a new flop is named twice")
    return after[0], added, before[0]


def apply_insert(members, ports, path):
    """Puts the inserted flops into the chain that holds the flop after them."""
    after, added, before = read_insert(path)
    holders = [index for index, names in members.items() if before in names]
    if len(holders) != 1:
        fail(f"{path}: {before} is on {len(holders)} chains")
    index = holders[0]
    names = members[index]
    position = names.index(before)
    if position == 0 or names[position - 1] != after:
        fail(f"{path}: {after} is not the flop ahead of {before} on chain {index}")
    taken = [name for name in added if any(name in chain for chain in members.values())]
    if taken:
        fail(f"{path}: {taken[0]} is on a chain already")
    members[index] = names[:position] + added + names[position:]
    bit, count = ports[index]
    ports[index] = (bit, count + len(added))


def read_level(log_path, report_path, netlist_path, insert_path=None):
    """Chain lengths of one level, keyed by the bit of its scan input bus."""
    ports = {}
    with open(log_path) as log:
        for line in log:
            match = CHAIN_LINE.search(line)
            if match:
                index, _, in_bit, _, out_bit, _, count = match.groups()
                if in_bit != out_bit:
                    fail(f"{log_path}: chain {index} runs from bit {in_bit} to bit {out_bit}")
                ports[int(index)] = (int(in_bit), int(count))
    if not ports:
        fail(f"{log_path}: no chain lines")

    members = {}
    with open(report_path) as report:
        for line in report:
            fields = line.split(maxsplit=1)
            if len(fields) != 2:
                continue
            members.setdefault(int(fields[0]), []).append(fields[1].strip().replace("\\", ""))
    if sorted(members) != sorted(ports):
        fail(f"{report_path}: chains {sorted(members)}, the log has {sorted(ports)}")
    if insert_path:
        apply_insert(members, ports, insert_path)

    flops = set()
    with open(netlist_path) as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if match:
                flops.add(match.group(1).lstrip("\\"))

    listed = set()
    lengths = {}
    for index, (bit, count) in ports.items():
        names = members[index]
        if len(names) != count:
            fail(f"chain {index} lists {len(names)} flops, the log says {count}")
        missing = [name for name in names if name not in flops]
        if missing:
            fail(f"chain {index}: {len(missing)} flops not in {netlist_path}, such as {missing[0]}")
        listed.update(names)
        lengths[bit] = count
    # Spare flops are clocked but on no chain, with their inputs tied.
    spares = {name for name in flops if SPARE_FLOP.match(name)}
    unlisted = flops - listed - spares
    if unlisted:
        fail(f"{len(unlisted)} scan flops of {netlist_path} are on no chain, such as {sorted(unlisted)[0]}")
    if len(listed) != sum(lengths.values()):
        fail("a flop is listed on more than one chain")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths as plusargs")
    parser.add_argument("--log", required=True, help="log of the stitching step")
    parser.add_argument("--report", required=True, help="chain list of the stitching step")
    parser.add_argument("--netlist", required=True, help="placed netlist")
    parser.add_argument("--insert", help="flops that an ECO stitched into one of the level's chains")
    parser.add_argument("--partition", nargs=3, metavar=("LOG", "REPORT", "NETLIST"),
                        help="the same files of a partition whose chains pass through")
    parser.add_argument("--copies", type=int, default=0,
                        help="instances of the partition, whose chains take the lowest bits")
    args = parser.parse_args()

    lengths = read_level(args.log, args.report, args.netlist, args.insert)

    if args.partition:
        if args.copies < 1:
            fail("--partition needs --copies")
        partition = read_level(*args.partition)
        per_copy = len(partition)
        if sorted(partition) != list(range(per_copy)):
            fail(f"partition chains on bits {sorted(partition)}")
        for copy in range(args.copies):
            for bit, count in partition.items():
                top_bit = copy * per_copy + bit
                if top_bit in lengths:
                    fail(f"bit {top_bit} has a chain of the level and of the partition")
                lengths[top_bit] = count

    if sorted(lengths) != list(range(len(lengths))):
        fail(f"chains on bits {sorted(lengths)}, not 0 to {len(lengths) - 1}")
    for bit in sorted(lengths):
        print(f"+scan_length_{bit}={lengths[bit]}")


if __name__ == "__main__":
    main()
