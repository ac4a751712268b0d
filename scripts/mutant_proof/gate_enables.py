#!/usr/bin/env python3
# =============================================================================
# gate_enables.py : clock-gated flops as enabled flops in RTLIL
# =============================================================================

# Every flop clocked by a kit clock gate becomes a flop on the gate's own
# clock with an enable of GATE | SCE. That is exact with zero delays, because
# the gate's latch holds the enable value of the low phase before each edge
# and every enable here comes from a flop of that clock or from a port.

import re
import sys

GATE_CELL = "\\sky130_fd_sc_hd__sdlclkp_1"
FLOPS = {"$dff": "$dffe", "$adff": "$adffe"}


def blocks(lines):
    # (start, end) of every cell block, end being the line of its 'end'
    start = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("cell "):
            start = number
        elif stripped == "end" and start is not None:
            yield start, number
            start = None


def connections(lines, start, end):
    found = {}
    for number in range(start + 1, end):
        match = re.match(r"\s*connect (\\\S+) (.*)$", lines[number])
        if match:
            found[match.group(1)] = (number, match.group(2).strip())
    return found


def alias_map(lines):
    # whole-wire aliases from module-level connect lines
    aliases = {}
    depth = 0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("cell ") or stripped.startswith("process "):
            depth += 1
        elif stripped == "end" and depth > 0:
            depth -= 1
        elif depth == 0 and stripped.startswith("connect "):
            parts = stripped.split()
            if len(parts) == 3 and not parts[1].startswith("{") and not parts[2].startswith("{"):
                aliases[parts[1]] = parts[2]
    return aliases


def canonical(signal, aliases):
    seen = set()
    while signal in aliases and signal not in seen:
        seen.add(signal)
        signal = aliases[signal]
    return signal


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.read().split("\n")
    aliases = alias_map(lines)

    # clock gates
    gates = {}
    removed = set()
    for start, end in blocks(lines):
        parts = lines[start].split()
        if parts[1] != GATE_CELL:
            continue
        ports = connections(lines, start, end)
        gclk = canonical(ports["\\GCLK"][1], aliases)
        gates[gclk] = {"clk": ports["\\CLK"][1], "gate": ports["\\GATE"][1], "sce": ports["\\SCE"][1],
                       "enable": "\\proof_enable_%d" % len(gates)}
        removed.update(range(start, end + 1))

    # flops on a gated clock
    edits = {}
    moved = 0
    for start, end in blocks(lines):
        parts = lines[start].split()
        if parts[1] == GATE_CELL:
            continue
        ports = connections(lines, start, end)
        clock = ports.get("\\CLK")
        if clock is None or canonical(clock[1], aliases) not in gates:
            for port, (_, signal) in ports.items():
                if canonical(signal, aliases) in gates:
                    sys.exit("gate_enables: %s reads a gated clock at %s" % (parts[2], port))
            continue
        if parts[1] not in FLOPS:
            sys.exit("gate_enables: %s of type %s is on a gated clock" % (parts[2], parts[1]))
        gate = gates[canonical(clock[1], aliases)]
        indent = re.match(r"(\s*)", lines[start + 1]).group(1)
        edits[start] = [lines[start].replace(parts[1], FLOPS[parts[1]], 1),
                        "%sparameter \\EN_POLARITY 1'1" % indent]
        edits[clock[0]] = ["%sconnect \\CLK %s" % (indent, gate["clk"]),
                           "%sconnect \\EN %s" % (indent, gate["enable"])]
        moved += 1

    # enable wires after the module's first line, their cells ahead of its end
    wires = []
    added = []
    for number, gate in enumerate(gates.values()):
        wires.append("  wire %s" % gate["enable"])
        added += ["  cell $or $proof_enable_or_%d" % number,
                  "    parameter \\A_SIGNED 0",
                  "    parameter \\B_SIGNED 0",
                  "    parameter \\A_WIDTH 1",
                  "    parameter \\B_WIDTH 1",
                  "    parameter \\Y_WIDTH 1",
                  "    connect \\A %s" % gate["gate"],
                  "    connect \\B %s" % gate["sce"],
                  "    connect \\Y %s" % gate["enable"],
                  "  end"]

    # the enables go into the module that holds the gates
    first_gate = min(removed) if removed else 0
    module_end = next((number for number in range(first_gate, len(lines)) if lines[number] == "end"), None)
    module_start = next((number for number in range(first_gate, -1, -1) if lines[number].startswith("module ")),
                        None)
    if module_end is None or module_start is None:
        sys.exit("gate_enables: no module around the clock gates")

    output = []
    for number, line in enumerate(lines):
        if number in removed:
            continue
        if number == module_end:
            output += added
        output += edits.get(number, [line])
        if number == module_start:
            output += wires
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print("gate_enables: %d clock gates, %d flops moved to enables" % (len(gates), moved))


if __name__ == "__main__":
    main()
