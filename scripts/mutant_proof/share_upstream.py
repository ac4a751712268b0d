#!/usr/bin/env python3
# =============================================================================
# share_upstream.py : one set of the registers ahead of the issue flops
# =============================================================================

# share_upstream.py SOURCE.il TARGET.il
#
# The mutant copy reads the reference copy's register for each name below.
# Its own next-state logic stays, and an assertion requires it to give the
# reference copy's next state in every cycle, so a mutant in this logic is
# still seen. Identical logic on shared registers then merges.

import re
import sys

PREFIX_GOLD = "\\u_miter.gold."
PREFIX_GATE = "\\u_miter.gate."

SHARED = [
    "chi2_cut", "enable", "index", "valid", "beat", "bx",
    "u_reset_sync.u_sync.stage1", "u_reset_sync.u_sync.stage2",
    "u_enumerator.seed_valid", "u_enumerator.seed_road", "u_enumerator.candidate", "u_enumerator.charge",
    "u_enumerator.slot_choice", "u_enumerator.truncated", "u_best_select.truncated_delay",
]

FLOPS = ("$dff", "$dffe", "$adff", "$adffe")


def flops(lines):
    # Q wire -> (start line, end line, type, {port: (line, signal)}, width)
    found = {}
    start = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("cell "):
            start = number
        elif stripped == "end" and start is not None:
            kind = lines[start].split()[1]
            if kind in FLOPS:
                ports = {}
                width = 1
                for inner in range(start + 1, number):
                    match = re.match(r"\s*connect \\(\S+) (.*)$", lines[inner])
                    if match:
                        ports[match.group(1)] = (inner, match.group(2).strip())
                    match = re.match(r"\s*parameter \\WIDTH (\d+)$", lines[inner])
                    if match:
                        width = int(match.group(1))
                if "Q" in ports:
                    found[ports["Q"][1]] = (start, number, kind, ports, width)
            start = None
    return found


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.read().split("\n")
    found = flops(lines)

    wires = []
    cells = []
    checks = []
    shared = 0
    for name in SHARED:
        pattern = re.compile(re.escape(PREFIX_GOLD + name) + r"( \[[0-9:]+\])?$")
        pairs = [(key, key.replace(PREFIX_GOLD, PREFIX_GATE, 1)) for key in found if pattern.match(key)]
        if not pairs and not any(re.match(re.escape(PREFIX_GATE + name) + r"( \[[0-9:]+\])?$", key)
                                 for key in found):
            sys.exit("share_upstream: no register for %s" % name)
        for gold_key, gate_key in pairs:
            if gate_key not in found:
                # identical flops on shared inputs, merged already
                continue
            number = shared
            shared += 1
            gold = found[gold_key]
            gate = found[gate_key]
            if gold[2] != gate[2] or gold[4] != gate[4]:
                sys.exit("share_upstream: %s differs in type or width" % gold_key)
            width = gold[4]

            # compare every input of the two flops
            for port in ("D", "EN", "ARST"):
                if port not in gold[3]:
                    continue
                size = width if port == "D" else 1
                same = "\\share_same_%d_%s" % (number, port)
                wires.append("  wire %s" % same)
                cells += ["  cell $eq $share_eq_%d_%s" % (number, port),
                          "    parameter \\A_SIGNED 0",
                          "    parameter \\B_SIGNED 0",
                          "    parameter \\A_WIDTH %d" % size,
                          "    parameter \\B_WIDTH %d" % size,
                          "    parameter \\Y_WIDTH 1",
                          "    connect \\A %s" % gold[3][port][1],
                          "    connect \\B %s" % gate[3][port][1],
                          "    connect \\Y %s" % same,
                          "  end"]
                checks.append(same)

            # the mutant copy's flop now drives a wire of its own
            line, _ = gate[3]["Q"]
            spare = "\\share_spare_%d" % number
            wires.append("  wire width %d %s" % (width, spare))
            lines[line] = "    connect \\Q %s" % spare
            cells.append("  connect %s %s" % (gate_key, gold_key))

    for number, check in enumerate(checks):
        cells += ["  cell $assert $share_assert_%d" % number,
                  "    connect \\A %s" % check,
                  "    connect \\EN 1'1",
                  "  end"]

    module_start = next(number for number, line in enumerate(lines)
                        if line.startswith("module ") and "\\proof_top" in line)
    module_end = next(number for number in range(module_start, len(lines)) if lines[number] == "end")
    output = lines[:module_start + 1] + wires + lines[module_start + 1:module_end] + cells + lines[module_end:]
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print("share_upstream: %d flops shared, %d next-state checks" % (shared, len(checks)))


if __name__ == "__main__":
    main()
