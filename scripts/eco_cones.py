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
"""

import argparse
import re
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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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

    cone = set()
    boundary = {}
    data_pins = ("D", "DE", "SCD", "SCE", "GATE")

    def trace(net):
        if net.startswith("1'b"):
            return
        if net not in drivers:
            if net in ports and ports[net][0] == "input":
                boundary[net] = ("port", ports[net][1])
                return
            sys.exit("eco_cones: net %s has no driver" % net)
        path, pin = drivers[net]
        master = cells[path][0]
        if not is_std(master) or is_register(master):
            boundary[net] = ("pin", path, pin)
            return
        if path in cone:
            return
        cone.add(path)
        for input_pin, bits in cells[path][1].items():
            if base_pin(input_pin) not in output_pins(master):
                for bit in bits:
                    trace(bit)

    for path in changed + added:
        for pin, bits in cells[path][1].items():
            if pin in data_pins:
                for bit in bits:
                    trace(bit)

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
