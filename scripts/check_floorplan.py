#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed design against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
BAD_CASE = os.path.join(HERE, "check_floorplan.bad.def")

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

SECTOR_NORTH = ["sec_segment*", "sec_threshold*", "sec_chi2_cut*", "sec_enable",
                "sec_index*", "sec_scan_en", "sec_test_mode", "sec_scan_in*",
                "sec_scan_out*"]

TARGETS = {
    "clct_sector": {
        "aspect": 1.5,
        "grid": (0.46, 2.72),
        "utilization": 0.50,
        "top_layer": "met4",
        "supply_layer": "met4",
        "edges": {"S": ["sec_strip*", "sec_beat", "clk", "rst_n"], "N": SECTOR_NORTH},
        "middle": ["clk", "rst_n"],
        "ordered": ("S", r"sec_strip\[(\d+)\]", lambda bit: (bit // 10) % 10),
        "chains": 4,
        "scan_in": "sec_scan_in",
        "scan_out": "sec_scan_out",
        "macros": {},
        "spares": {"groups": 24, "distance": 110.0},
    },
    "clct": {
        "aspect": None,
        "grid": (0.46, 2.72),
        "utilization": 0.60,
        "top_layer": "met5",
        "supply_layer": "met5",
        "edges": {
            "S": ["strip_*", "clk", "rst_n"],
            "N": ["l1a", "pclk", "presetn", "psel", "penable", "pwrite", "paddr*",
                  "pwdata*", "prdata*", "pready", "pslverr", "scan_*", "test_mode"],
            "E": ["trig_*", "rdo_*", "anode_out*"],
            "W": ["anode_in*"],
        },
        "middle": ["clk"],
        "ordered": ("S", r"strip_charge\[(\d+)\]", lambda bit: (bit // 10) % 32),
        "chains": 21,
        "scan_in": "scan_in",
        "scan_out": "scan_out",
        "macros": {"sky130_sram_2kbyte_1rw1r_32x512_8": "N", "clct_sector": "N"},
        "spares": {"groups": 30, "distance": 220.0},
    },
}

SYNC_FIRST = r"stage1\$"

# Spare cells are named spare_GROUP_CELL. A group holds these kinds, each
# told by its master, with the count wanted.
SPARE = r"spare_(\d+)_\w+"
SPARE_KINDS = [("inverter", r"__inv_\d+$", 2), ("nand2", r"__nand2_\d+$", 2),
               ("nor2", r"__nor2_\d+$", 2), ("mux2", r"__mux2_\d+$", 1),
               ("and-or-invert", r"__a2[12]oi_\d+$", 1), ("scan flop", r"__sdf\w+$", 1),
               ("tie", r"__conb_\d+$", 1)]
# Row pieces shorter than this, beside the macros and in the channels, hold
# no logic and are left out of the regions that the spares must cover.
LOGIC_ROW_MIN = 20.0
# Step along a row between the points whose distance to a group is taken
SPARE_STEP = 4.0
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------


def read_lef(paths):
    """Cell sizes and pin directions of LEF macros."""
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "CLASS" and pin is None:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    cells[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.split() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        x, y, count, _, step = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))

    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        status, location, orient = None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                orient = words[index + 5]
        components[name] = {"master": master, "status": status, "at": location, "orient": orient}

    pins = {}
    for words in statements(text, "PINS"):
        name = words[1]
        pin = {"net": None, "use": "SIGNAL", "layers": [], "at": None, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["at"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[name] = pin

    nets = {}
    for words in statements(text, "NETS"):
        connections = " ".join(words[2:]).split(" + ")[0]
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section_text(text, "BLOCKAGES")):
        blockages.append(tuple(float(value) / units for value in match.groups()))

    special_layers = set(re.findall(r"\+\s*(?:ROUTED|FIXED|SHIELD)\s+(\S+)", section_text(text, "SPECIALNETS")))
    special_layers |= set(re.findall(r"NEW\s+(met\d|li1)", section_text(text, "SPECIALNETS")))
    wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)", section_text(text, "NETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "blockages": blockages,
            "special_layers": special_layers, "wire_layers": wire_layers}


def section_text(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    return match.group(1) if match else ""


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for match in re.finditer(r"^\s*export\s+(\w+)\s*\??=\s*(.*)$", text, re.M):
        settings[match.group(1)] = match.group(2).strip()
    return settings

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


def plain(name):
    return name.replace("\\", "")


def edge_of(point, die, tolerance=2.0):
    x, y = point
    x0, y0, x1, y1 = die
    distances = {"W": abs(x - x0), "E": abs(x1 - x), "S": abs(y - y0), "N": abs(y1 - y)}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else "inside"


def layer_level(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def multiple(value, step):
    return abs(value / step - round(value / step)) < 1e-3


def check(level, design, cells, settings):
    target = TARGETS[level]
    results = []

    def report(name, passed, detail):
        results.append((name, passed, detail))

    # Outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    on_grid = multiple(width, target["grid"][0]) and multiple(height, target["grid"][1])
    report("outline_grid", on_grid, "%.2f x %.2f um on the %.2f x %.2f grid" % (width, height, *target["grid"]))
    if target["aspect"]:
        ratio = height / width
        report("outline_aspect", abs(ratio / target["aspect"] - 1) < 0.005,
               "height / width %.4f, target %.3f" % (ratio, target["aspect"]))

    # Utilization and keep-outs
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 2.72]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Spare cells are counted apart from the function's cells.
    cell_area = 0.0
    spare_area = 0.0
    outside = []
    unplaced = []
    for name, component in design["components"].items():
        master = cells.get(component["master"])
        if master is None:
            report("masters", False, "no LEF for %s" % component["master"])
            continue
        if master["class"].startswith("CORE SPACER"):
            continue
        w, h = master["size"]
        if master["class"].startswith("BLOCK"):
            core_area -= w * h
        elif re.match(r"spare_\d+_", plain(name)):
            spare_area += w * h
        else:
            cell_area += w * h
        if component["at"] is None:
            unplaced.append(name)
            continue
        cx, cy = component["at"]
        if master["class"].startswith("CORE") and not (
                core[0] - 1e-3 <= cx and cx + w <= core[2] + 1e-3 and core[1] - 1e-3 <= cy and cy + h <= core[3] + 1e-3):
            outside.append(plain(name))
    utilization = cell_area / core_area
    report("utilization", utilization <= target["utilization"],
           "%.1f%% of %.0f um2 of core outside the macros, limit %.0f%%, spare cells %.1f%% more" % (
               100 * utilization, core_area, 100 * target["utilization"], 100 * spare_area / core_area))
    report("placed", not unplaced, "%d cells unplaced%s" % (len(unplaced), (": " + plain(unplaced[0])) if unplaced else ""))
    report("keep_out", not outside, "%d cells outside the core%s" % (len(outside), (": " + outside[0]) if outside else ""))

    # Cells keep the halo clear around every macro.
    halo_words = settings.get("MACRO_PLACE_HALO", "0 0").split()
    halo_x, halo_y = float(halo_words[0]), float(halo_words[-1])
    macros = []
    for name, component in design["components"].items():
        master = cells.get(component["master"], {})
        if master.get("class", "").startswith("BLOCK") and component["at"]:
            w, h = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                w, h = h, w
            x, y = component["at"]
            macros.append((x - halo_x, y - halo_y, x + w + halo_x, y + h + halo_y))
    crowding = 0
    for name, component in design["components"].items():
        master = cells.get(component["master"], {})
        if not master.get("class", "").startswith("CORE") or component["at"] is None:
            continue
        cx = component["at"][0] + master["size"][0] / 2
        cy = component["at"][1] + master["size"][1] / 2
        if any(x0 < cx < x1 and y0 < cy < y1 for x0, y0, x1, y1 in macros):
            crowding += 1
    if macros:
        report("macro_halo", crowding == 0, "%d cells within %.1f um beside or %.1f um above or below a macro" % (
            crowding, halo_x, halo_y))

    # Macro orientation
    for name, component in design["components"].items():
        wanted = target["macros"].get(component["master"])
        if wanted:
            report("macro_orientation", component["orient"] == wanted,
                   "%s is %s, wanted %s" % (plain(name), component["orient"], wanted))

    # Routing layers
    top = settings.get("MAX_ROUTING_LAYER", "")
    report("routing_layers", top == target["top_layer"], "MAX_ROUTING_LAYER %s, target %s" % (top or "unset", target["top_layer"]))
    high = [layer for layer in design["special_layers"] | design["wire_layers"]
            if layer_level(layer) > layer_level(target["top_layer"])]
    pin_high = [plain(name) for name, pin in design["pins"].items()
                if any(layer_level(layer) > layer_level(target["top_layer"]) for layer in pin["layers"])]
    report("wire_layers", not high and not pin_high,
           "wires above %s: %s; pins above it: %s" % (target["top_layer"], sorted(high) or "none", pin_high[:3] or "none"))
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    report("supply_pins", bool(supplies) and all(target["supply_layer"] in pin["layers"] for pin in supplies.values()),
           "%d supply pins, layers %s" % (len(supplies), sorted({l for pin in supplies.values() for l in pin["layers"]})))

    # Pin sides
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            wrong.append("%s unplaced" % plain(name))
            continue
        wanted = [edge for edge, patterns in target["edges"].items()
                  if any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)]
        found = edge_of(pin["at"], design["die"])
        if found not in wanted:
            wrong.append("%s on %s, wanted %s" % (plain(name), found, "".join(wanted) or "none"))
    report("pin_sides", not wrong, "%d pins on the wrong edge%s" % (len(wrong), (": " + wrong[0]) if wrong else ""))

    for name in target["middle"]:
        pin = design["pins"].get(name)
        if pin and pin["at"]:
            offset = abs(pin["at"][0] - (x0 + x1) / 2)
            report("pin_middle", offset <= 0.02 * width, "%s %.1f um from the middle of its edge" % (name, offset))

    if target["ordered"]:
        edge, pattern, key = target["ordered"]
        placed = []
        for name, pin in design["pins"].items():
            match = re.fullmatch(pattern, plain(name))
            if match and pin["at"]:
                placed.append((key(int(match.group(1))), pin["at"][0]))
        inverted = sum(1 for a in placed for b in placed if a[0] < b[0] and a[1] > b[1])
        report("pin_order", placed and inverted == 0, "%d pins, %d pairs out of strip order" % (len(placed), inverted))

    # Scan chains and spare cells
    report_chains(design, cells, target, report)
    report_spares(design, cells, target, report)
    return results


def report_chains(design, cells, target, report):
    readers = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    readers.setdefault(net, []).append(("PIN", pin))
                continue
            component = design["components"].get(inst)
            direction = cells.get(component["master"], {}).get("pins", {}).get(pin) if component else None
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                readers.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    flops = {name for name, component in design["components"].items()
             if "SCD" in cells.get(component["master"], {}).get("pins", {})
             and not re.fullmatch(SPARE, plain(name))}
    repeaters = {name for name, component in design["components"].items()
                 if re.search(r"__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)", component["master"])}

    blocks = {name for name, component in design["components"].items()
              if cells.get(component["master"], {}).get("class", "").startswith("BLOCK")}

    def source(net):
        """The driver of a net, looking back through buffers and inverters."""
        driver = drivers.get(net)
        while driver and driver[0] in repeaters:
            inputs = [p for p, d in cells[design["components"][driver[0]]["master"]]["pins"].items() if d == "INPUT"]
            driver = drivers.get(net_of.get((driver[0], inputs[0]))) if inputs else None
        return driver

    def loads(net):
        """Readers of a net, looking through buffers and inverters."""
        found = []
        for inst, pin in readers.get(net, []):
            if inst in repeaters:
                out = [p for p, d in cells[design["components"][inst]["master"]]["pins"].items() if d == "OUTPUT"]
                if out and (inst, out[0]) in net_of:
                    found.extend(loads(net_of[(inst, out[0])]))
            else:
                found.append((inst, pin))
        return found

    prefix_in = re.escape(target["scan_in"])
    ports = sorted((plain(name) for name in design["pins"] if re.fullmatch(prefix_in + r"\[\d+\]", plain(name))),
                   key=lambda name: int(re.search(r"\d+", name[len(target["scan_in"]):]).group()))
    chains = 0
    covered = set()
    faults = []
    for port in ports:
        index = port[len(target["scan_in"]):]
        net = design["pins"][port]["net"]
        length = 0
        last = None
        seen = set()
        while True:
            next_flop = [inst for inst, pin in loads(net) if pin == "SCD" and inst in flops]
            if len(next_flop) != 1:
                break
            inst = next_flop[0]
            if inst in seen:
                faults.append("loop in chain %s" % index)
                break
            seen.add(inst)
            length += 1
            last = inst
            net = net_of.get((inst, "Q"))
            if net is None:
                break
        ends = [pin for inst, pin in loads(net) if inst == "PIN"] if net else []
        wanted = target["scan_out"] + index
        if length == 0:
            # A partition's chain passes from a scan input to the partition's
            # pin and back from the partition to the scan output of that index.
            entries = [(inst, pin) for inst, pin in loads(net) if inst in blocks]
            out_port = design["pins"].get(wanted)
            exit_pin = source(out_port["net"]) if out_port else None
            if len(entries) == 1 and exit_pin and exit_pin[0] == entries[0][0] \
                    and re.sub(r"\D", "", entries[0][1]) == re.sub(r"\D", "", exit_pin[1]):
                chains += 1
            elif entries:
                faults.append("chain %s enters %s but does not return from its pin" % (index, plain(entries[0][0])))
            continue
        if not any(plain(end) == wanted for end in ends):
            faults.append("chain %s ends at %s, not %s" % (index, [plain(e) for e in ends] or "no port", wanted))
        if last and re.search(SYNC_FIRST, plain(last)):
            faults.append("chain %s ends on the synchronizer stage %s" % (index, plain(last)))
        chains += 1
        covered |= seen
    missing = flops - covered
    if missing:
        faults.append("%d scan flops on no chain, such as %s" % (len(missing), plain(sorted(missing)[0])))
    report("scan_chains", chains == target["chains"] and not faults,
           "%d chains over %d of %d scan flops, target %d chains%s" % (
               chains, len(covered), len(flops), target["chains"], ("; " + "; ".join(faults[:3])) if faults else ""))


def spare_groups(design, cells):
    """Spare groups by number: the cells of each and where the group stands."""
    groups = {}
    for name, component in design["components"].items():
        match = re.fullmatch(SPARE, plain(name))
        if match:
            groups.setdefault(int(match.group(1)), []).append(component)
    found = {}
    for index, members in sorted(groups.items()):
        counts = {kind: sum(1 for member in members if re.search(pattern, member["master"]))
                  for kind, pattern, _ in SPARE_KINDS}
        missing = [kind for kind, _, wanted in SPARE_KINDS if counts[kind] < wanted]
        loose = [member["master"] for member in members
                 if member["at"] is None or (member["status"] != "FIXED" and not re.search(r"__sdf", member["master"]))]
        boxes = []
        for member in members:
            if member["at"]:
                width, height = cells.get(member["master"], {}).get("size", (0.0, 0.0))
                boxes.append((member["at"][0], member["at"][1], member["at"][0] + width, member["at"][1] + height))
        centre = None
        if boxes:
            centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                      (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        found[index] = {"cells": len(members), "missing": missing, "loose": loose, "centre": centre}
    return found


def logic_pieces(design):
    """Row pieces outside every placement blockage, as (x0, x1, y), at least LOGIC_ROW_MIN long."""
    pieces = []
    for x0, y0, x1 in design["rows"]:
        y = y0 + 1.36
        cuts = sorted((bx0, bx1) for bx0, by0, bx1, by1 in design["blockages"] if by0 < y < by1 and bx0 < x1 and bx1 > x0)
        start = x0
        for bx0, bx1 in cuts + [(x1, x1)]:
            if bx0 > start and bx0 - start >= LOGIC_ROW_MIN:
                pieces.append((start, min(bx0, x1), y))
            start = max(start, bx1)
    return pieces


def farthest_point(pieces, centres):
    """The point of the pieces farthest from its nearest centre, and that distance."""
    worst = (0.0, None)
    for x0, x1, y in pieces:
        rises = [(cx, (cy - y) ** 2) for cx, cy in centres]
        steps = max(1, int((x1 - x0) / SPARE_STEP))
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step / steps
            nearest = min((x - cx) ** 2 + rise for cx, rise in rises)
            if nearest > worst[0]:
                worst = (nearest, (x, y))
    return worst[0] ** 0.5, worst[1]


def report_spares(design, cells, target, report):
    wanted = target["spares"]
    groups = spare_groups(design, cells)
    whole = {index: group for index, group in groups.items() if not group["missing"] and not group["loose"]}
    faults = ["group %d lacks %s" % (index, ", ".join(group["missing"]))
              for index, group in groups.items() if group["missing"]]
    faults += ["group %d has %s unfixed" % (index, group["loose"][0])
               for index, group in groups.items() if group["loose"]]
    report("spare_groups", len(whole) == wanted["groups"] and not faults,
           "%d whole groups of %d cells in all, target %d%s" % (
               len(whole), sum(group["cells"] for group in groups.values()), wanted["groups"],
               ("; " + "; ".join(faults[:3])) if faults else ""))
    pieces = logic_pieces(design)
    if not whole or not pieces:
        report("spare_distance", False, "%d groups and %d row pieces to measure" % (len(whole), len(pieces)))
        return
    distance, point = farthest_point(pieces, [group["centre"] for group in whole.values()])
    report("spare_distance", distance <= wanted["distance"],
           "farthest point of the logic rows (%.1f, %.1f) lies %.1f um from a group, limit %.0f um" % (
               point[0], point[1], distance, wanted["distance"]))


def spare_table(design, cells):
    """The spare groups and where they stand, as an RST table."""
    from doc_tables import table
    rows = []
    for index, group in sorted(spare_groups(design, cells).items()):
        x, y = group["centre"] if group["centre"] else (float("nan"), float("nan"))
        rows.append((index, "%.1f" % x, "%.1f" % y, group["cells"]))
    return table(["Group", "x (um)", "y (um)", "Cells"], rows)

# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def run(level, def_path, config_path, lefs, quiet=False):
    cells = read_lef(lefs)
    design = read_def(def_path)
    settings = read_config(config_path) if config_path else {}
    results = check(level, design, cells, settings)
    if not quiet:
        for name, passed, detail in results:
            print("%-18s %-4s %s" % (name, "pass" if passed else "FAIL", detail))
    return results


def self_test(lefs):
    """The bad case must fail on exactly the targets that it breaks."""
    expected = {"outline_aspect", "utilization", "routing_layers", "wire_layers",
                "pin_sides", "pin_middle", "pin_order", "scan_chains", "spare_groups",
                "spare_distance"}
    results = run("clct_sector", BAD_CASE, None, lefs, quiet=True)
    failed = {name for name, passed, _ in results if not passed}
    if failed != expected:
        print("self-test FAIL: the bad case failed %s, expected %s" % (sorted(failed), sorted(expected)))
        return False
    print("self-test pass: the bad case fails %d targets as expected" % len(expected))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", help="file for the table of spare groups")
    parser.add_argument("--run", help="run that the table names; with --doc, the table goes into it")
    parser.add_argument("--doc", nargs="*", default=[])
    args = parser.parse_args()

    if not self_test(args.lef):
        return 1
    results = run(args.level, args.def_path, args.config, args.lef)
    failed = [name for name, passed, _ in results if not passed]
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))

    if args.table:
        from doc_tables import splice, wrap
        level = {"clct_sector": "partition", "clct": "top"}[args.level]
        text = ("The spare groups of the %s at its legal placement%s are given in the following table, "
                "which make %s-check writes. A group stands at the middle of the box that its cells "
                "take." % (level, (" in " + args.run) if args.run else "", args.level))
        text += "\n\n" + spare_table(read_def(args.def_path), read_lef(args.lef))
        with open(args.table, "w") as file:
            file.write(wrap(text) + "\n")
        if args.run and args.doc:
            left = splice(args.level + "-check", {"spares": text}, args.doc)
            if left:
                print("no block for the table %s in %s" % (", ".join(left), " ".join(args.doc)))
                return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
