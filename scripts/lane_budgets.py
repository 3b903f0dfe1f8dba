#!/usr/bin/env python3
# Lane port budgets from flat timing

import fnmatch
import os
import sys
import tomllib

PORTS_FILE = os.environ.get("FLAT_PORTS", "build/flat/func_slow/lane_ports.tsv")
LANE_CONFIG = os.environ.get("FLAT_LANE_CONFIG", "signoff/stm_lane.toml")
TABLE_FILE = os.environ.get("FLAT_BUDGET_TABLE", "build/flat/lane_budgets.rst")
GROUPS = ("cfg", "rw", "lf", "res")


def fail(reason):
    print(f"lane_budgets: FAIL, {reason}")
    sys.exit(1)


# Read the flat run's lane pin figures
print(f"lane_budgets: reading {PORTS_FILE}")
if not os.path.exists(PORTS_FILE):
    fail(f"{PORTS_FILE} is missing: run make flat-timing first")
header = {}
rows = []
columns = None
complete = False
with open(PORTS_FILE) as stream:
    for line in stream:
        line = line.rstrip("\n")
        if line == "# complete":
            complete = True
        elif line.startswith("# reference "):
            continue
        elif line.startswith("# "):
            key, _, value = line[2:].partition(" ")
            header[key] = value
        elif columns is None:
            columns = line.split("\t")
        else:
            fields = line.split("\t")
            if len(fields) != len(columns):
                fail(f"line not understood in {PORTS_FILE}: {line}")
            rows.append(dict(zip(columns, fields)))
if not complete or not rows:
    fail(f"{PORTS_FILE} is incomplete")
if header.get("mode") != "func" or header.get("corner") != "slow":
    fail(f"{PORTS_FILE} is from {header.get('mode')} {header.get('corner')}, not func slow")
period = float(header["period_ns"])


# Find the lane's budget for a pin and key, where the first matching entry binds
def budget(entries, port, key):
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key in entry and any(fnmatch.fnmatchcase(port, name) for name in names):
            return entry[key]
    return None


# Read the budgets that the lane's sign-off states
print(f"lane_budgets: reading {LANE_CONFIG}")
with open(LANE_CONFIG, "rb") as stream:
    config = tomllib.load(stream)
entries = [entry for entry in config.get("timing", {}).get("port", [])
           if "func" in entry.get("modes", ["func"])]
if not entries:
    fail(f"{LANE_CONFIG} states no [[timing.port]] entry for func")


# Sort the pins into rows: a group and a direction, with the other pins by name
def row_name(row):
    group = row["group"]
    if group == "other":
        group = row["port"].split("[")[0]
    return (group, row["direction"])


def number(text):
    return float(text) if text != "" else None


table = {}
for row in rows:
    key = row_name(row)
    entry = table.setdefault(key, {"bits": 0, "timed": 0, "max": None, "min": None, "setup": None,
                                   "hold": None, "max_at": "", "min_at": "", "budgets": set()})
    entry["bits"] += 1
    kind = "input_ns" if row["direction"] == "input" else "output_ns"
    stated = budget(entries, row["port"], kind)
    entry["budgets"].add(tuple(stated) if stated else None)
    figure_max = number(row["max_ns"])
    figure_min = number(row["min_ns"])
    if figure_max is None and figure_min is None:
        continue
    entry["timed"] += 1
    place = f"{row['lane']}/{row['port']}"
    if figure_max is not None and (entry["max"] is None or figure_max > entry["max"]):
        entry["max"], entry["max_at"] = figure_max, place
    if figure_min is not None and (entry["min"] is None or figure_min < entry["min"]):
        entry["min"], entry["min_at"] = figure_min, place
    for slack_key, column in (("setup", "setup_slack_ns"), ("hold", "hold_slack_ns")):
        slack = number(row[column])
        if slack is not None and (entry[slack_key] is None or slack < entry[slack_key]):
            entry[slack_key] = slack


# Compare each row with its stated budget
def show(value):
    return "" if value is None else f"{value:.3f}"


def order(key):
    group, direction = key
    rank = GROUPS.index(group) if group in GROUPS else len(GROUPS)
    return (rank, group, direction)


lines = []
over = 0
for key in sorted(table, key=order):
    group, direction = key
    entry = table[key]
    budgets = entry["budgets"]
    if len(budgets) != 1:
        fail(f"the pins of {group} {direction}s have different budgets: {sorted(map(str, budgets))}")
    stated = next(iter(budgets))
    # Compare the flat figures with the budget's -max and -min
    state = "untimed"
    if entry["timed"] and stated is None:
        state = "no budget"
    elif entry["timed"]:
        misses = []
        if entry["max"] is not None and entry["max"] > stated[1]:
            misses.append("max over")
        if entry["min"] is not None and entry["min"] < stated[0]:
            misses.append("min under")
        state = ", ".join(misses) or "within"
        over += bool(misses)
    label = f"{group}_*" if group in GROUPS else group
    lines.append([label, direction, f"{entry['timed']} of {entry['bits']}",
                  show(entry["max"]),
                  "" if entry["max"] is None else f"{100 * entry['max'] / period:.0f}%",
                  "" if stated is None else f"{stated[1]:.1f}",
                  show(entry["min"]),
                  "" if stated is None else f"{stated[0]:.1f}",
                  show(entry["setup"]), show(entry["hold"]), state, entry["max_at"]])

titles = ["Pins", "Direction", "Timed bits", "Flat max (ns)", "Of period", "Budget max (ns)",
          "Flat min (ns)", "Budget min (ns)", "Setup slack (ns)", "Hold slack (ns)", "State",
          "Worst max at"]

# Print the table
widths = [max(len(str(line[index])) for line in [titles] + lines) for index in range(len(titles))]
for line in [titles] + lines:
    print("  ".join(str(field).ljust(width) for field, width in zip(line, widths)).rstrip())

# Write the table for the run record
source = f"{header['top_netlist']} and {header['lane_netlist']}, top SPEF {header['top_spef']}"
with open(TABLE_FILE, "w") as stream:
    stream.write(".. list-table::\n   :header-rows: 1\n\n")
    for line in [titles[:-1]] + [line[:-1] for line in lines]:
        stream.write(f"   * - {line[0]}\n")
        for field in line[1:]:
            stream.write(f"     - {field}\n" if field != "" else "     -\n")
    stream.write(f"\nFrom {PORTS_FILE} ({source}).\n")
print(f"lane_budgets: wrote {TABLE_FILE}; {over} rows outside their budget; from {source}")
