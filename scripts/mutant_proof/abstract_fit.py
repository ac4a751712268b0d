#!/usr/bin/env python3
# =============================================================================
# abstract_fit.py : fit arithmetic as free values, and probe outputs
# =============================================================================

# abstract_fit.py SIDE SOURCE.il TARGET.il
#
# The products, residual and chi-square registers of the fit engine load a
# free value instead of their arithmetic. proof_top.sv gives both copies the
# same value whenever the register inputs agree, which any real function
# does, so every behaviour of the design remains possible. The products
# keep their arithmetic while the layer mask is empty, because an extra fit
# of an empty slot must keep a = 0 to fail the own-strip test.

import re
import sys

ENGINE = "\\engine[0].u_fit_engine."

# registers whose load value becomes free: name, group
ABSTRACT = [
    ("a_sum", "products"), ("a_carry", "products"), ("a_round", "products"),
    ("b_sum", "products"), ("b_carry", "products"), ("b_round", "products"),
    ("residual_error", "residuals"),
    ("chi2", "squares"),
]

# register inputs seen by proof_top.sv: probe name, wire
PROBES = [(name, ENGINE + name) for name in (
    "sum_x", "sum_ux", "sums_mask", "products_x", "products_mask", "a_sum", "a_carry", "a_round",
    "b_sum", "b_carry", "b_round", "residual_error")]

FLOPS = ("$dff", "$dffe", "$adff", "$adffe")


def main():
    side, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(source) as handle:
        lines = handle.read().split("\n")

    widths = {}
    last_port = 0
    for line in lines:
        match = re.match(r"\s*wire (?:width (\d+) )?(?:(?:input|output|inout) (\d+) )?(\\\S+)$", line)
        if match:
            widths[match.group(3)] = int(match.group(1) or 1)
            if match.group(2):
                last_port = max(last_port, int(match.group(2)))

    def port(direction, name, width):
        nonlocal last_port
        last_port += 1
        return "  wire width %d %s %d %s" % (width, direction, last_port, name)

    wires = []
    cells = []

    # free load values, one input for each copy so that the miter keeps both
    targets = {ENGINE + name: group for name, group in ABSTRACT}
    replaced = set()
    current = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("cell "):
            current = {"type": stripped.split()[1], "d": None, "q": None}
        elif current is not None and stripped.startswith("connect \\D "):
            current["d"] = number
        elif current is not None and stripped.startswith("connect \\Q "):
            current["q"] = stripped.split(" ", 2)[2]
        elif current is not None and stripped == "end":
            if current["type"] in FLOPS and current["q"] in targets and current["d"] is not None:
                wire = current["q"]
                name = wire[len(ENGINE):]
                width = widths[wire]
                free = "\\abstract_%s_%s" % (side, name)
                for other in ("gold", "gate"):
                    wires.append(port("input", "\\abstract_%s_%s" % (other, name), width))
                real = lines[current["d"]].strip().split(" ", 2)[2]
                if targets[wire] == "products":
                    load = "\\abstract_load_%s" % name
                    wires.append("  wire width %d %s" % (width, load))
                    cells += ["  cell $mux $abstract_mux_%s" % name,
                              "    parameter \\WIDTH %d" % width,
                              "    connect \\A %s" % real,
                              "    connect \\B %s" % free,
                              "    connect \\S \\abstract_layers",
                              "    connect \\Y %s" % load,
                              "  end"]
                else:
                    load = free
                lines[current["d"]] = "    connect \\D %s" % load
                replaced.add(name)
            current = None
    missing = [name for name, _ in ABSTRACT if name not in replaced]
    if missing:
        sys.exit("abstract_fit: no register for %s" % ", ".join(missing))

    # an empty layer mask keeps the real products
    wires.append("  wire \\abstract_layers")
    cells += ["  cell $reduce_or $abstract_layers_any",
              "    parameter \\A_SIGNED 0",
              "    parameter \\A_WIDTH 6",
              "    parameter \\Y_WIDTH 1",
              "    connect \\A %ssums_mask" % ENGINE,
              "    connect \\Y \\abstract_layers",
              "  end"]

    # probes
    for name, wire in PROBES:
        if wire not in widths:
            sys.exit("abstract_fit: no wire %s" % wire)
        wires.append(port("output", "\\probe_" + name, widths[wire]))
        cells.append("  connect \\probe_%s %s" % (name, wire))

    module_start = next(number for number, line in enumerate(lines)
                        if line.startswith("module ") and "\\clct_sector" in line)
    module_end = next(number for number in range(module_start, len(lines)) if lines[number] == "end")
    output = lines[:module_start + 1] + wires + lines[module_start + 1:module_end] + cells + lines[module_end:]
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print("abstract_fit: %d registers load free values, %d probes" % (len(replaced), len(PROBES)))


if __name__ == "__main__":
    main()
