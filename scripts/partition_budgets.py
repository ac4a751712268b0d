#!/usr/bin/env python3
# ==============================================================================
# partition_budgets.py
# Partition port budgets against flat timing of both levels
# ==============================================================================

# Flat timing writes, for every boundary pin of every partition copy, the
# latest arrival at an input and the earliest required time at an output
# (setup), and the earliest arrival and latest hold requirement (hold), each
# counted from the mean clock arrival of that copy's registers. The budgets
# are those of the partition's sign-off configuration. An output budget is
# the time left to the top, so the partition's required time at its pin is
# the period less the setup uncertainty less the budget; for hold it is the
# hold uncertainty less the minimum budget.

import argparse
import fnmatch
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from doc_tables import splice, table, wrap  # noqa: E402

SESSIONS = ["func_ss_100C_1v60", "func_ff_n40C_1v95", "shift_ss_100C_1v60", "shift_ff_n40C_1v95"]
INSTANCES = ["u_sector0", "u_sector1", "u_sector2", "u_sector3"]

# Port groups as the floorplan document lists them, and the modes in which
# each is judged. The scan pins carry data in shift only: in func scan_en is
# held at 0, so their paths are timed but never used, and their figures there
# are printed without a verdict.
GROUPS = [
    ("``sec_strip``, ``sec_beat``", ["sec_strip*", "sec_beat"], ("func", "shift")),
    ("configuration", ["sec_threshold*", "sec_chi2_cut*", "sec_enable", "sec_index*"], ("func", "shift")),
    ("``sec_segment``", ["sec_segment*"], ("func", "shift")),
    ("``sec_scan_in``", ["sec_scan_in*"], ("shift",)),
    ("``sec_scan_out``", ["sec_scan_out*"], ("shift",)),
]


class Missing(Exception):
    pass


# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------


def read_budgets(path):
    """[[timing.port]] entries that carry a budget, in file order."""
    if not os.path.isfile(path):
        raise Missing("no sign-off configuration %s" % path)
    with open(path, "rb") as file:
        config = tomllib.load(file)
    entries = []
    for entry in config.get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        budget = {key: entry[key] for key in ("input_ns", "output_ns", "input_pct", "output_pct")
                  if key in entry}
        if budget:
            entries.append((names, budget))
    if not entries:
        raise Missing("%s has no [[timing.port]] budget" % path)
    return entries


def budget_of(port, direction, period, entries, overrides):
    """(minimum, maximum) in ns, and where it came from, or None."""
    for pattern, low, high in overrides:
        if fnmatch.fnmatchcase(port, pattern):
            return (low, high), "command line"
    key = "input" if direction == "input" else "output"
    for names, budget in entries:
        if not any(fnmatch.fnmatchcase(port, name) for name in names):
            continue
        if key + "_ns" in budget:
            return tuple(budget[key + "_ns"]), "configuration"
        if key + "_pct" in budget:
            return tuple(value * period / 100.0 for value in budget[key + "_pct"]), "configuration"
    return None, None


# ------------------------------------------------------------------------------
# Flat figures
# ------------------------------------------------------------------------------


def read_session(folder):
    path = os.path.join(folder, "boundary_pins.tsv")
    if not os.path.isfile(path):
        raise Missing("no boundary figures %s" % path)
    with open(path) as file:
        header = file.readline().split()
        if not header or header[0] != "#":
            raise Missing("%s does not start with its session line" % path)
        words = dict(zip(header[1::2], header[2::2]))
        for key in ("mode", "corner", "period", "setup_uncertainty", "hold_uncertainty"):
            if key not in words:
                raise Missing("%s: no %s in its session line" % (path, key))
        columns = file.readline().rstrip("\n").split("\t")
        pins = []
        for number, line in enumerate(file, 3):
            cells = line.rstrip("\n").split("\t")
            if len(cells) != len(columns):
                raise Missing("%s line %d: %d cells, not %d" % (path, number, len(cells), len(columns)))
            pins.append(dict(zip(columns, cells)))
    if not pins:
        raise Missing("%s lists no pin" % path)
    return words, pins


def judge(session, words, pins, entries, overrides):
    """Worst margin of each group and instance, and the lines of every miss."""
    period = float(words["period"])
    check = "setup" if words["corner"].startswith("ss") else "hold"
    results = {}
    misses = []
    for pin in pins:
        group = next((index for index, (label, names, modes) in enumerate(GROUPS)
                      if any(fnmatch.fnmatchcase(pin["port"], name) for name in names)), None)
        if group is None:
            continue
        judged = words["mode"] in GROUPS[group][2]
        budget, source = budget_of(pin["port"], pin["direction"], period, entries, overrides)
        if budget is None:
            raise Missing("no budget for %s of group %s" % (pin["port"], GROUPS[group][0]))
        low, high = budget
        value = pin[check]
        key = (group, pin["instance"])
        entry = results.setdefault(key, {"pins": 0, "timed": 0, "margin": None, "value": None,
                                          "limit": None, "port": "", "direction": pin["direction"],
                                          "source": source, "judged": judged, "missed": 0})
        entry["pins"] += 1
        if value == "-":
            continue
        value = float(value)
        if pin["direction"] == "input":
            limit = high if check == "setup" else low
            margin = limit - value if check == "setup" else value - limit
        else:
            if check == "setup":
                limit = period - float(words["setup_uncertainty"]) - high
                margin = value - limit
            else:
                limit = float(words["hold_uncertainty"]) - low
                margin = limit - value
        entry["timed"] += 1
        if entry["margin"] is None or margin < entry["margin"]:
            entry.update(margin=margin, value=value, limit=limit, port=pin["port"], source=source)
        if margin < 0 and judged:
            entry["missed"] += 1
            misses.append("%s %s %s/%s: %s %.3f ns against %.3f ns, %+.3f ns (%s budget)" % (
                session, check, pin["instance"], pin["port"],
                "arrival" if pin["direction"] == "input" else "required", value, limit, margin, source))
    return check, results, misses


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def parse_override(text):
    pattern, _, values = text.partition("=")
    low, _, high = values.partition(",")
    try:
        return pattern, float(low), float(high)
    except ValueError:
        raise argparse.ArgumentTypeError("a budget is PATTERN=MIN,MAX in ns, not %s" % text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat sessions")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--budget", action="append", default=[], type=parse_override,
                        help="PATTERN=MIN,MAX in ns, in place of the configuration's budget")
    parser.add_argument("--out", required=True, help="folder for the table")
    parser.add_argument("--run", help="name of the run, which puts the table into the documents")
    parser.add_argument("--doc", action="append", default=[], help="document to update")
    args = parser.parse_args()

    try:
        entries = read_budgets(args.config)
        sessions = {}
        for session in SESSIONS:
            words, pins = read_session(os.path.join(args.flat, session))
            if "%s_%s" % (words["mode"], words["corner"]) != session:
                raise Missing("%s holds the figures of %s %s" % (session, words["mode"], words["corner"]))
            sessions[session] = (words,) + judge(session, words, pins, entries, args.budget)
    except (Missing, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print("partition budgets: FAIL %s" % error)
        return 1

    # Every group must be timed on every copy, or the check has not run
    faults = []
    for session, (words, check, results, misses) in sessions.items():
        for group, (label, names, modes) in enumerate(GROUPS):
            for instance in INSTANCES:
                entry = results.get((group, instance))
                if words["mode"] in modes and (entry is None or not entry["timed"]):
                    faults.append("%s %s: no timed pin of %s on %s" % (session, check, label, instance))

    # Table: each group in the first mode that it is judged in, setup at ss and
    # hold at ff
    rows = []
    for group, (label, names, modes) in enumerate(GROUPS):
        mode = modes[0]
        for instance in INSTANCES:
            row = [label, instance, mode]
            direction = None
            for session in ("%s_ss_100C_1v60" % mode, "%s_ff_n40C_1v95" % mode):
                entry = sessions[session][2].get((group, instance))
                if entry is None or entry["margin"] is None:
                    row += ["n/a", "n/a", "n/a"]
                    continue
                direction = entry["direction"]
                compare = {"input": {"setup": "<=", "hold": ">="},
                           "output": {"setup": ">=", "hold": "<="}}[direction][sessions[session][1]]
                row += ["%.3f" % entry["value"], "%s %.3f" % (compare, entry["limit"]),
                        "%+.3f" % entry["margin"]]
            row.insert(2, "in" if direction == "input" else "out")
            rows.append(row)
    run = args.run or "the current build"
    text = (
        "The budgets of the partition are held against flat timing of %s in the following table, "
        "which ``make partition-budgets`` writes. For an input the figure is the latest arrival "
        "(setup) or the earliest (hold) at the pin, and for an output the earliest required time "
        "(setup) or the latest hold requirement, each in ns after the mean clock arrival at that "
        "copy's own registers. The limit is the budget in the same terms, and the margin is "
        "positive where the budget holds. The configuration group is ``sec_threshold``, "
        "``sec_chi2_cut``, ``sec_enable`` and ``sec_index``.\n\n" % run + table(
            ["Port group", "Instance", "Dir", "Mode", "Setup ss", "Limit", "Margin", "Hold ff",
             "Limit", "Margin"], rows))

    def worst(mode, judged):
        margins = [entry["margin"] for session, (words, check, results, misses) in sessions.items()
                   if words["mode"] == mode
                   for (group, instance), entry in results.items()
                   if GROUPS[group][2][0] != mode and entry["judged"] == judged
                   and entry["margin"] is not None]
        return "%+.3f" % min(margins) if margins else "n/a"

    all_misses = [line for session in sessions.values() for line in session[3]]
    missed = {}
    for line in all_misses:
        session, check, where = line.split()[:3]
        instance, port = where.rstrip(":").split("[")[0].split("/")
        entry = missed.setdefault(port, (set(), set()))
        entry[0].add(instance)
        entry[1].add(session.split("_")[0])
    text += (
        "\n\nThe groups of ``func``, judged in ``shift`` as well, have a worst margin of %s ns "
        "there. The scan pins carry no data in ``func`` and are not judged in it (worst margin "
        "%s ns). In all, %d pins miss their budget%s." % (
            worst("shift", True), worst("func", False), len(all_misses),
            (", on " + ", ".join("``%s`` of %d copies in %s" % (port, len(instances), " and ".join(sorted(modes)))
                                 for port, (instances, modes) in sorted(missed.items())))
            if missed else ""))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "partition_budgets.rst"), "w") as file:
        file.write(wrap(text) + "\n")
    print(wrap(text))
    print()

    # Groups outside the table, worst margin only
    for session, (words, check, results, misses) in sessions.items():
        for judged in (True, False):
            others = [entry["margin"] for (group, instance), entry in results.items()
                      if GROUPS[group][2][0] != words["mode"] and entry["judged"] == judged
                      and entry["margin"] is not None]
            if others:
                print("partition budgets: %s %s, %s groups outside the table: worst margin %+.3f ns"
                      % (session, check, "judged" if judged else "unjudged", min(others)))

    for session, (words, check, results, misses) in sessions.items():
        for (group, instance), entry in sorted(results.items()):
            if entry["missed"]:
                print("MISS GROUP %s %s %s %s: worst %+.3f ns at %s, %d pins, %s budget" % (
                    session, check, instance, GROUPS[group][0].replace("``", ""), entry["margin"],
                    entry["port"], entry["missed"], entry["source"]))
    for line in all_misses[:20]:
        print("MISS PIN " + line)
    if len(all_misses) > 20:
        print("MISS PIN and %d more" % (len(all_misses) - 20))
    for line in faults:
        print("FAULT " + line)

    if args.run and args.doc:
        for name in splice("partition-budgets", {"partition_budgets": text}, args.doc):
            print("partition budgets: no block for table %s in %s" % (name, ", ".join(args.doc)))

    verdict = "FAIL" if all_misses or faults else "PASS"
    print("partition budgets: %s, %d pins miss their budget, %d faults" % (verdict, len(all_misses), len(faults)))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
