#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py : fan-in cones of changed registers, as a patch
# ==============================================================================
"""Write the cells of a functional ECO as Tcl data for the layout session.

The new netlist is flattened with the layout's instance names. For every
register named in the register list, and every register that the old
netlist lacks, the combinational fan-in of its data pin is traced back to
registers, macro pins, ports and tie cells. The patch lists those cells with
their connections, the new registers, and the existing registers whose data
pin moves to a new cone.

With --liberty and --placed (the placed database's netlist), a net of the
new cones that carries the same function as a net of the old cones in the
placed database, or as an input of the cones, is taken from there instead:
both netlists are simulated on the same random values of the cones' common
inputs, each match of the values is proven by a SAT miter of both cones,
and a proven net, driven by a cell other than a buffer, becomes an input of
the patch. Only the logic that differs is then patched. Nets with fewer
than 1% ones or zeros on the random values are not matched, and a match that
the miter refutes, or does not decide within --timeout seconds, is not
taken. The equivalence check of the layout's netlist against the new RTL
remains the proof of the whole patch.
"""

import argparse
import os
import random
import re
import subprocess
import sys

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:].strip() if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.width = {}
        self.cells = []


def parse(path):
    stream = list(tokens(open(path).read()))
    modules = {}
    position = 0

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def peek():
        return stream[position]

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                separator = take()
                if separator == "}":
                    return bits
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(size)))]
        if peek() == "[":
            take()
            high = int(take())
            if peek() == ":":
                take()
                low = int(take())
                take()
                step = -1 if high >= low else 1
                return ["%s[%d]" % (token, bit) for bit in range(high, low + step, step)]
            take()
            return ["%s[%d]" % (token, high)]
        return [("bus", token)]

    module = None
    while position < len(stream):
        token = take()
        if token == "module":
            module = Module(take())
            modules[module.name] = module
            while take() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif token in ("input", "output", "inout", "wire") and module is not None:
            width = 1
            low = 0
            if peek() == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = high - low + 1
            while True:
                name = take()
                module.width[name] = (width, low) if width > 1 or low else (1, None)
                if token != "wire":
                    module.ports.append((token, name))
                if take() == ";":
                    break
        elif module is not None and re.match(r"[A-Za-z_\\]", token):
            master = token
            name = take()
            take()
            pins = {}
            while True:
                mark = take()
                if mark == ")":
                    break
                if mark == ",":
                    continue
                pin = take()
                take()
                bits = [] if peek() == ")" else expression()
                take()
                pins[pin] = bits
            take()
            module.cells.append((master, name, pins))
    return modules


def expand(module, bits):
    out = []
    for bit in bits:
        if isinstance(bit, tuple):
            name = bit[1]
            width, low = module.width.get(name, (1, None))
            if low is None:
                out.append(name)
            else:
                out += ["%s[%d]" % (name, index) for index in range(low + width - 1, low - 1, -1)]
        else:
            out.append(bit)
    return out


# ------------------------------------------------------------------------------
# Flattening
# ------------------------------------------------------------------------------

class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = {}

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b") or "/" not in second:
                first, second = second, first
            self.parent[second] = first


def flatten(modules, top):
    flat = Flat()

    def visit(module, prefix):
        for master, name, pins in module.cells:
            path = prefix + name
            if master in modules:
                child = modules[master]
                for pin, bits in pins.items():
                    outer = [bit if bit.startswith("1'b") else prefix + bit
                             for bit in expand(module, bits)]
                    inner = [path + "/" + bit for bit in expand(child, [("bus", pin)])]
                    for outside, inside in zip(outer, inner):
                        flat.join(outside, inside)
                visit(child, path + "/")
            else:
                flat.cells[path] = (master, {
                    pin: [bit if bit.startswith("1'b") else prefix + bit
                          for bit in expand(module, bits)]
                    for pin, bits in pins.items()})

    for kind, name in modules[top].ports:
        for bit in expand(modules[top], [("bus", name)]):
            flat.find(bit)
    visit(modules[top], "")
    for path, (master, pins) in flat.cells.items():
        for pin in pins:
            pins[pin] = [flat.find(bit) for bit in pins[pin]]
    ports = {}
    for kind, name in modules[top].ports:
        for bit in expand(modules[top], [("bus", name)]):
            ports[flat.find(bit)] = (kind, bit)
    return flat.cells, ports


# ------------------------------------------------------------------------------
# Pin directions from LEF
# ------------------------------------------------------------------------------

def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl|sdl|dlclkp|sdlclkp)")


def is_register(master):
    return bool(SEQUENTIAL.match(master))


def is_std(master):
    return master.startswith("sky130_fd_sc_hd__")


# ------------------------------------------------------------------------------
# Cell functions from Liberty, and simulation
# ------------------------------------------------------------------------------

def liberty_functions(path):
    """{cell: {output pin: Python expression over its input pins}}"""
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = python_expression(match.group(1))
    return functions


def python_expression(function):
    """Liberty's ! & | ^ + * and juxtaposition, as Python bit operations"""
    items = re.findall(r"[A-Za-z_]\w*|[!&|^+*()']|\S", function)
    out = []
    previous = None
    for item in items:
        operand_start = re.match(r"[A-Za-z_(!]", item) is not None
        if operand_start and previous is not None and re.match(r"[\w)]", previous):
            out.append("&")
        if item == "!":
            out.append("~")
        elif item in ("&", "*"):
            out.append("&")
        elif item in ("|", "+"):
            out.append("|")
        elif item == "'":
            sys.exit("eco_cones: postfix ' in %s is not read" % function)
        elif item in ("^", "(", ")"):
            out.append(item)
        elif re.match(r"[A-Za-z_]\w*$", item):
            out.append("v[%r]" % item)
        elif item in ("0", "1"):
            out.append("MASK" if item == "1" else "0")
        else:
            sys.exit("eco_cones: cannot read the function %s" % function)
        previous = item
    return " ".join(out)


class Simulator:
    """Values of a netlist's nets on WIDTH random patterns of its inputs"""

    def __init__(self, cells, drivers, functions, leaf_value, output_pins):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions
        self.leaf_value = leaf_value
        self.output_pins = output_pins
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf_value(current)
            if leaf is not None:
                self.values[current] = leaf
                stack.pop()
                continue
            path, pin = self.drivers[current]
            master, pins = self.cells[path]
            inputs = {name: bits[0] for name, bits in pins.items()
                      if base_pin(name) not in self.output_pins(master) and len(bits) == 1}
            missing = [bit for bit in inputs.values() if bit not in self.values]
            if missing:
                stack.extend(missing)
                continue
            expression = self.functions.get(master, {}).get(pin)
            if expression is None:
                sys.exit("eco_cones: no function for %s/%s" % (master, pin))
            v = {name: self.values[bit] for name, bit in inputs.items()}
            self.values[current] = eval(expression, {"MASK": MASK}, {"v": v}) & MASK
            stack.pop()
        return self.values[net]


WIDTH = 8192
MASK = (1 << WIDTH) - 1


def prove_claims(sides, claims, functions, output_pins, work, timeout):
    """Proves each claim (new net, other net, inverted) by a SAT miter of both
    cones over their common inputs. sides holds, for the new and the old
    netlist, (cells, cone, boundary). A claim that is refuted, or not decided
    within the timeout, is not taken."""
    names = {}

    def name(side, net, boundary_map):
        if net.startswith("1'b"):
            return net
        if net in boundary_map:
            key = "leaf", repr(boundary_map[net])
        else:
            key = side, net
        if key not in names:
            names[key] = "%s%d" % ("l" if key[0] == "leaf" else side, len(names))
        return names[key]

    assigns = []
    for side, (netlist, cone_cells, boundary_map) in sides.items():
        for path in sorted(cone_cells):
            master, pins = netlist[path]
            inputs = {pin: bits[0] for pin, bits in pins.items()
                      if base_pin(pin) not in output_pins(master) and len(bits) == 1}
            for pin, bits in sorted(pins.items()):
                if base_pin(pin) in output_pins(master) and len(bits) == 1:
                    expression = re.sub(r"v\['(\w+)'\]",
                                        lambda match: name(side, inputs[match.group(1)], boundary_map),
                                        functions[master][pin]).replace("MASK", "1'b1")
                    assigns.append("  assign %s = %s;" % (name(side, bits[0], boundary_map), expression))
    properties = []
    for new_net, (side, other), inverted in claims:
        first = name("n", new_net, sides["n"][2])
        if side == "leaf":
            if ("leaf", other) not in names:
                sys.exit("eco_cones: the claim's input %s is no input of the cones" % other)
            second = names[("leaf", other)]
        else:
            second = name(side, other, sides[side][2])
        properties.append("(%s == %s%s)" % (first, "~" if inverted else "", second))
    leaves = sorted(signal for key, signal in names.items() if key[0] == "leaf")
    wires = sorted(signal for key, signal in names.items() if key[0] != "leaf")
    with open(work + "/miter.v", "w") as stream:
        stream.write("// Generated by scripts/eco_cones.py: claims of the ECO patch\n")
        stream.write("module miter(%s);\n" % ", ".join(leaves + ["p%d" % i for i in range(len(properties))]))
        for signal in leaves:
            stream.write("  input %s;\n" % signal)
        for index, prop in enumerate(properties):
            stream.write("  output p%d;\n  assign p%d = %s;\n" % (index, index, prop))
        for signal in wires:
            stream.write("  wire %s;\n" % signal)
        stream.write("\n".join(assigns) + "\nendmodule\n")
    with open(work + "/miter.ys", "w") as stream:
        stream.write("read_verilog %s/miter.v\nhierarchy -top miter\nproc\nopt_clean\n" % work)
        for index in range(len(properties)):
            stream.write("log CLAIM %d\nsat -prove p%d 1 -timeout %d\n" % (index, index, timeout))
    result = subprocess.run(["yosys", "-q", "-l", work + "/miter.log", "-s", work + "/miter.ys"],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        sys.exit("eco_cones: the SAT miter did not run: %s" % result.stderr.strip()[-500:])
    proven = [False] * len(properties)
    current = None
    for line in open(work + "/miter.log"):
        match = re.match(r"\s*CLAIM (\d+)\s*$", line)
        if match:
            current = int(match.group(1))
        elif current is not None and "SAT proof finished - no model found: SUCCESS!" in line:
            proven[current] = True
    return proven


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

def matches(path, pattern):
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), path) is not None


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def base_pin(pin):
    return pin.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--top", default="clct")
    parser.add_argument("--registers", required=True, help="changed registers, one pattern a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--liberty", help="Liberty of the cells, for the functions of the nets")
    parser.add_argument("--placed", help="netlist of the placed database, whose nets the new cones may take")
    parser.add_argument("--work", default="eco_cones", help="folder of the SAT miter")
    parser.add_argument("--timeout", type=int, default=20, help="seconds for each claim's proof")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.liberty) != bool(args.placed):
        sys.exit("eco_cones: --liberty and --placed go together")

    directions = lef_directions(args.lef)

    def output_pins(master):
        return {base_pin(pin) for pin, way in directions.get(master, {}).items() if way == "OUTPUT"}

    cells, ports = flatten(parse(args.new), args.top)
    old_cells, _ = flatten(parse(args.old), args.top)
    for master, _ in cells.values():
        if master not in directions:
            sys.exit("eco_cones: no LEF view of %s" % master)

    drivers = {}
    for path, (master, pins) in cells.items():
        outs = output_pins(master)
        for pin, bits in pins.items():
            if pin in outs:
                for index, bit in enumerate(bits):
                    drivers[bit] = (path, pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index))

    patterns = [line.strip() for line in open(args.registers)
                if line.strip() and not line.startswith("#")]
    registers = sorted(path for path, (master, _) in cells.items() if is_register(master))
    old_registers = {path for path, (master, _) in old_cells.items() if is_register(master)}
    added = [path for path in registers if path not in old_registers]
    removed = sorted(old_registers - set(registers))
    if removed:
        sys.exit("eco_cones: registers of the frozen netlist are missing: %s" % " ".join(removed[:5]))
    changed = [path for path in registers
               if path in old_registers and any(matches(path, p) for p in patterns)]
    unmatched = [p for p in patterns if not any(matches(path, p) for path in registers)]
    if unmatched:
        sys.exit("eco_cones: no register matches %s" % " ".join(unmatched))

    data_pins = ("D", "DE", "SCD", "SCE", "GATE")

    def make_drivers(netlist):
        found = {}
        for path, (master, pins) in netlist.items():
            outs = output_pins(master)
            for pin, bits in pins.items():
                if pin in outs:
                    for index, bit in enumerate(bits):
                        found[bit] = (path, pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index))
        return found

    def trace_cones(netlist, netlist_drivers, netlist_ports, starts, matched):
        """Combinational fan-in of the start registers' data pins, to
        registers, macro pins, ports, and the nets of matched"""
        cone = set()
        boundary = {}

        def trace(net):
            if net.startswith("1'b"):
                return
            if net in matched:
                boundary[net] = ("pin",) + matched[net]
                return
            if net not in netlist_drivers:
                if net in netlist_ports and netlist_ports[net][0] == "input":
                    boundary[net] = ("port", netlist_ports[net][1])
                    return
                sys.exit("eco_cones: net %s has no driver" % net)
            path, pin = netlist_drivers[net]
            master = netlist[path][0]
            if not is_std(master) or is_register(master):
                boundary[net] = ("pin", path, pin)
                return
            if path in cone:
                return
            cone.add(path)
            for input_pin, bits in netlist[path][1].items():
                if base_pin(input_pin) not in output_pins(master):
                    for bit in bits:
                        trace(bit)

        for path in starts:
            for pin, bits in netlist[path][1].items():
                if pin in data_pins:
                    for bit in bits:
                        trace(bit)
        return cone, boundary

    cone, boundary = trace_cones(cells, drivers, ports, changed + added, {})
    matched = {}
    unchanged = []
    if args.liberty:
        # Names of the old cones' cells are those of the placed database,
        # whose netlist may differ from the synthesized one in structure and
        # in the names of its cells; its registers are the same.
        old_cells, old_ports = flatten(parse(args.placed), args.top)
        old_drivers = make_drivers(old_cells)
        old_cone, old_boundary = trace_cones(old_cells, old_drivers, old_ports, changed, {})
        functions = liberty_functions(args.liberty)
        leaves = {}

        def leaf_of(boundary_map):
            def value(net):
                if net.startswith("1'b"):
                    return MASK if net.endswith("1") else 0
                if net not in boundary_map:
                    return None
                key = repr(boundary_map[net])
                if key not in leaves:
                    leaves[key] = random.Random(key).getrandbits(WIDTH)
                return leaves[key]
            return value

        new_sim = Simulator(cells, drivers, functions, leaf_of(boundary), output_pins)
        old_sim = Simulator(old_cells, old_drivers, functions, leaf_of(old_boundary), output_pins)

        def balanced(value):
            ones = bin(value).count("1")
            return WIDTH // 100 < ones < WIDTH - WIDTH // 100

        old_values = {}
        for path in sorted(old_cone):
            master, pins = old_cells[path]
            if re.match(r"sky130_fd_sc_hd__(buf|clkbuf)_", master):
                continue
            for pin, bits in sorted(pins.items()):
                if base_pin(pin) in output_pins(master) and len(bits) == 1:
                    value = old_sim.value(bits[0])
                    if balanced(value):
                        old_values.setdefault(value, (path, pin))
        # The cones' inputs themselves, for new nets that only buffer or
        # invert one of them
        leaf_values = {}
        for net, kind in sorted(boundary.items()):
            if kind[0] == "pin" and kind[1] not in added:
                leaf_values.setdefault(new_sim.value(net), kind[1:])
        claims = []
        for path in sorted(cone):
            master, pins = cells[path]
            for pin, bits in pins.items():
                if base_pin(pin) in output_pins(master) and len(bits) == 1:
                    value = new_sim.value(bits[0])
                    complement = ~value & MASK
                    for target, inverted in ((value, False), (complement, True)):
                        if target in leaf_values:
                            claims.append((bits[0], leaf_values[target], inverted, "leaf"))
                            break
                        if target in old_values:
                            claims.append((bits[0], old_values[target], inverted, "old"))
                            break
        registers = []
        for path in changed:
            new_data = cells[path][1]["D"][0]
            old_data = old_cells[path][1]["D"][0]
            new_value = new_sim.value(new_data)
            if balanced(new_value) and new_value == old_sim.value(old_data):
                registers.append(path)

        # Each match of the simulation is proven before it is taken.
        def other_net(claim):
            new_net, (path, pin), inverted, kind = claim
            if kind == "leaf":
                return "leaf", repr(("pin", path, pin))
            return "o", old_cells[path][1][pin][0]

        os.makedirs(args.work, exist_ok=True)
        proven = prove_claims(
            {"n": (cells, cone, boundary), "o": (old_cells, old_cone, old_boundary)},
            [(claim[0], other_net(claim), claim[2]) for claim in claims]
            + [(cells[path][1]["D"][0], ("o", old_cells[path][1]["D"][0]), False) for path in registers],
            functions, output_pins, args.work, args.timeout)
        refuted = 0
        inverted = 0
        for claim, good in zip(claims, proven):
            if not good:
                refuted += 1
                continue
            new_net, target, is_inverted, kind = claim
            matched[new_net] = target + (("inverted",) if is_inverted else ())
            inverted += is_inverted
        for path, good in zip(registers, proven[len(claims):]):
            if good:
                unchanged.append(path)
            else:
                refuted += 1
        changed = [path for path in changed if path not in unchanged]
        print("eco_cones: %d matches of the simulation, %d of them not proven by the SAT miter"
              % (len(proven), refuted))
        full = len(cone)
        cone, boundary = trace_cones(cells, drivers, ports, changed + added, matched)
        print("eco_cones: %d nets of the new cones match an input or a net of the old cones (%d of them "
              "inverted), %d changed registers keep their function, %d of %d cone cells left"
              % (len(matched), inverted, len(unchanged), len(cone), full))

    new_nets = set()
    for path in sorted(cone) + added:
        for pin, bits in cells[path][1].items():
            new_nets.update(bits)

    def reference(net):
        if net.startswith("1'b"):
            return "const %s" % net[-1]
        if net in drivers and (drivers[net][0] in cone or drivers[net][0] in added):
            return "new %s" % escaped(args.prefix + net)
        if net in boundary:
            kind = boundary[net]
            if kind[0] == "port":
                return "port {%s}" % kind[1]
            if len(kind) == 4:
                return "pinv {%s} %s" % (escaped(kind[1]), kind[2])
            return "pin {%s} %s" % (escaped(kind[1]), kind[2])
        return None

    with open(args.out, "w") as stream:
        stream.write("# Generated by scripts/eco_cones.py from %s\n" % args.new)
        stream.write("set eco_changed {\n")
        for path in changed:
            stream.write("    {{%s} D {%s}}\n" % (escaped(path), reference(cells[path][1]["D"][0])))
        stream.write("}\n")
        stream.write("set eco_registers {\n")
        for path in added:
            master, pins = cells[path]
            connections = []
            for pin, bits in sorted(pins.items()):
                if pin == "D":
                    connections.append("D {%s}" % reference(bits[0]))
                elif pin == "Q":
                    connections.append("Q {new %s}" % escaped(args.prefix + bits[0]))
                else:
                    connections.append("%s {}" % pin)
            stream.write("    {{%s} %s {%s}}\n" % (escaped(path), master, " ".join(connections)))
        stream.write("}\n")
        stream.write("set eco_cells {\n")
        for path in sorted(cone):
            master, pins = cells[path]
            connections = []
            for pin, bits in sorted(pins.items()):
                if base_pin(pin) in output_pins(master):
                    connections.append("%s {new %s}" % (pin, escaped(args.prefix + bits[0])))
                else:
                    ref = reference(bits[0])
                    if ref is None:
                        sys.exit("eco_cones: %s/%s has no source" % (path, pin))
                    connections.append("%s {%s}" % (pin, ref))
            stream.write("    {{%s} %s {%s}}\n" % (escaped(args.prefix + path), master, " ".join(connections)))
        stream.write("}\n")

    print("eco_cones: %d changed registers, %d new registers, %d cone cells, %d boundary signals"
          % (len(changed), len(added), len(cone), len(boundary)))


if __name__ == "__main__":
    main()
