import argparse
import csv
import fnmatch
import re
import sys

KNOWN_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
    "set_max_transition", "set_max_capacitance", "set_max_fanout",
}


def fail(message):
    print(f"fail  pin order: {message}")
    sys.exit(1)


def commands(path):
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name = line.split()[0]
        if name not in KNOWN_COMMANDS:
            fail(f"{path} line {number}: no reading for {name}")
        yield name, line


def ports_of(line):
    groups = re.findall(r"\[get_ports (?:\{([^}]*)\}|([^]\s]+))\]", line)
    return [name for braced, bare in groups for name in (braced or bare).split()]


def budgets(path):
    found = {}
    for name, line in commands(path):
        if name == "create_clock":
            period = re.search(r"-period (\S+)", line).group(1)
            for port in ports_of(line):
                found[port] = {"constraint": "clock period", "clock": re.search(r"-name (\S+)", line).group(1),
                               "max": float(period), "min": None}
        elif name in ("set_input_delay", "set_output_delay"):
            value = float(line.split()[1])
            clock = re.search(r"-clock \[get_clocks \{?([^]}\s]+)\}?\]", line)
            if not clock:
                fail(f"{path}: a port delay without a clock: {line}")
            sides = [side for side in ("max", "min") if f"-{side} " in line] or ["max", "min"]
            for port in ports_of(line.split("-reference_pin")[-1]):
                entry = found.setdefault(port, {"constraint": name[4:].replace("_", " "), "clock": clock.group(1),
                                                "max": None, "min": None})
                for side in sides:
                    entry[side] = value
        elif name == "set_max_delay" and "-to " not in line and "-through " not in line:
            value = float(line.split()[-1])
            for port in ports_of(line):
                found[port] = {"constraint": "max delay", "clock": "async", "max": value, "min": None}
    return found


def mode_budgets(mode, paths):
    tables = [budgets(path) for path in paths]
    for path, table in zip(paths[1:], tables[1:]):
        if table != tables[0]:
            changed = sorted(port for port in set(table) | set(tables[0]) if table.get(port) != tables[0].get(port))
            fail(f"{mode} budgets differ between {paths[0]} and {path}, first at {changed[0]}")
    return tables[0]


parser = argparse.ArgumentParser()
parser.add_argument("--pins", required=True)
parser.add_argument("--boxes", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--team", required=True)
parser.add_argument("--ports", required=True, nargs="+")
parser.add_argument("--func", required=True, nargs="+")
parser.add_argument("--shift", required=True, nargs="+")
parser.add_argument("--out", required=True)
options = parser.parse_args()
patterns = [pattern for group in options.ports for pattern in group.split()]

die = None
for line in open(options.boxes):
    name, *values = line.split()
    if name == "die":
        die = [float(value) for value in values]
if die is None:
    fail(f"{options.boxes} gives no die")

pins = list(csv.DictReader(open(options.pins)))
if not pins:
    fail(f"no pins in {options.pins}")

# each pin on its nearest edge, counted counter-clockwise from the south-west corner
for pin in pins:
    x, y = float(pin["x_um"]), float(pin["y_um"])
    gaps = {"south": y - die[1], "east": die[2] - x, "north": die[3] - y, "west": x - die[0]}
    pin["edge"] = min(gaps, key=gaps.get)
    pin["along"] = {"south": x, "east": y, "north": -x, "west": -y}[pin["edge"]]
edges = ["south", "east", "north", "west"]
pins.sort(key=lambda pin: (edges.index(pin["edge"]), pin["along"]))
count = {}
for pin in pins:
    count[pin["edge"]] = count.get(pin["edge"], 0) + 1
    pin["order"] = count[pin["edge"]]

selected = [pin for pin in pins if any(fnmatch.fnmatchcase(pin["port"], pattern) for pattern in patterns)]
for pattern in patterns:
    if not any(fnmatch.fnmatchcase(pin["port"], pattern) for pin in selected):
        fail(f"no pin matches {pattern}")

modes = {"func": mode_budgets("func", options.func), "shift": mode_budgets("shift", options.shift)}
rows = []
for pin in selected:
    row = {key: pin[key] for key in ("edge", "order", "port", "direction", "layer", "x_um", "y_um")}
    for mode, table in modes.items():
        budget = table.get(pin["port"])
        if budget is None:
            fail(f"{pin['port']} has no budget in {mode} mode")
        for key in ("clock", "constraint"):
            if row.setdefault(key, budget[key]) != budget[key]:
                fail(f"{pin['port']} has the {key} {row[key]} in func mode and {budget[key]} in {mode} mode")
        for side in ("max", "min"):
            value = budget[side]
            row[f"{mode}_{side}_ns"] = "" if value is None else f"{value:.3f}"
    rows.append(row)

columns = ["edge", "order", "port", "direction", "layer", "x_um", "y_um", "clock", "constraint",
           "func_max_ns", "func_min_ns", "shift_max_ns", "shift_min_ns"]
source = f"written by scripts/pin_order.py from {options.database} and the hand-off constraints of each mode"
with open(f"{options.out}.csv", "w", newline="") as out:
    out.write(f"# {source}\n")
    writer = csv.DictWriter(out, columns)
    writer.writeheader()
    writer.writerows(rows)

title = f"Receiver pins for the {options.team} team"
widths = [max(len(column), *(len(str(row[column])) for row in rows)) for column in columns]
rule = "  ".join("=" * width for width in widths)
lines = [f".. {source}", "", title, "=" * len(title), "",
         "Each pin stands on the die edge nearest to it. Pins are numbered along each edge counter-clockwise from the "
         "south-west corner, among all signal pins on that edge, and the position is the centre of the pin shape in um. "
         "Delays are in ns against the clock named, as the constraints of each mode give them after the clock tree. "
         "A reset is bounded by a maximum delay from its pin, and a clock pin shows its period.", "",
         rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)), rule]
lines += ["  ".join(str(row[column]).ljust(width) for column, width in zip(columns, widths)).rstrip() for row in rows]
lines += [rule, ""]
with open(f"{options.out}.rst", "w") as out:
    out.write("\n".join(lines))
print(f"pass  pin order for the {options.team} team: {len(rows)} pins, "
      + ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in edges if any(row["edge"] == edge for row in rows)))
