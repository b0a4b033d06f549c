import argparse
import re
import sys

import klayout.db  # binds the shapes that the report holds
import klayout.rdb as rdb

METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
          ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2")]
VIAS = [("Via1", "sum_v1"), ("Via2", "sum_v1_v2"), ("Via3", "sum_v1_v3"), ("Via4", "sum_v1_v4"),
        ("TopVia1", "sum_v1_tv1"), ("TopVia2", "sum_v1_tv2")]

# every rule of the deck, with the property that holds its ratio
RULES = {"Ant.a": None, "Ant.c": None}
for name, ratio in METALS:
    RULES[f"Ant.b_{name}"] = ratio
    RULES[f"Ant.e_{name}"] = ratio
for name, ratio in VIAS:
    RULES[f"Ant.d_{name}"] = ratio
    RULES[f"Ant.f_{name}"] = ratio
RULES.update({"Ant.g": None, "Ant.h": None, "Ant.i": None})

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--standing", type=float, required=True)
parser.add_argument("--list", type=int, default=100)
parser.add_argument("--gds")
parser.add_argument("--cells", nargs="*", default=[])
args = parser.parse_args()


def fail(text):
    print(f"fail  antenna: {text}")
    sys.exit(1)



# the deck's own log must show the layout read and the last rule reached
try:
    log = open(args.log).read()
except OSError as error:
    fail(f"no log of the deck ({error})")
polygons = re.search(r"Total no\. of polygons in the design is (\d+)", log)
if not polygons or int(polygons.group(1)) == 0:
    fail("the deck read no polygons")
if "Executing rule Ant.i" not in log:
    fail("the deck did not reach its last rule")

# the named cells, such as the tracker, must be drawn inside the top, not left as empty references
if args.cells:
    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        fail(f"cannot read {args.gds} ({error})")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")
    below = {layout.cell(index).name for index in top.called_cells()}
    for name in args.cells:
        cell = layout.cell(name)
        if name not in below or cell.is_empty() or cell.bbox().empty():
            fail(f"{args.top} in {args.gds} holds no drawn cell {name}")
    print(f"{args.top} holds drawn cells " + ", ".join(args.cells))

database = rdb.ReportDatabase("antenna")
try:
    database.load(args.report)
except Exception as error:
    fail(f"cannot read {args.report} ({error})")
if database.top_cell_name != args.top:
    fail(f"the report's top cell is {database.top_cell_name!r}, not {args.top!r}")
categories = {category.name(): category for category in database.each_category()}
missing = [rule for rule in RULES if rule not in categories]
if missing:
    fail("the report lacks rules " + " ".join(missing))
limit = re.search(r"= ([0-9.]+)\.$", categories["Ant.b_Metal1"].description)
if not limit:
    fail("no limit in the description of Ant.b_Metal1")
limit = float(limit.group(1))
print(f"antenna, strict deck: any marker fails; markers with a metal ratio from {limit:g} up to {args.standing:g} are counted apart")
print(f"read {args.report}: {len(categories)} rules, {int(polygons.group(1))} polygons in {args.top}")

counts = {rule: 0 for rule in categories}
standing = {rule: 0 for rule in categories}
largest = {}
gates = {}
unknown = []
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    shapes = [value.box() if value.is_box() else value.polygon().bbox() for value in item.each_value()
              if value.is_box() or value.is_polygon()]
    values = {database.tag_name(value.tag_id): value.float() for value in item.each_value() if value.is_float()}
    if not shapes:
        fail(f"a marker of {rule} has no shape")
    ratio = values.get(RULES.get(rule)) if RULES.get(rule) else None
    if RULES.get(rule) and ratio is None:
        fail(f"a marker of {rule} carries no {RULES[rule]}")
    # a marker in a lower cell, such as the tracker, stands for every placement of that cell
    cell = database.cell_by_id(item.cell_id()).name()
    for box in shapes:
        counts[rule] += 1
        if ratio is not None:
            largest[rule] = max(largest.get(rule, 0.0), ratio)
        metal = rule.startswith(("Ant.b_", "Ant.e_"))
        if metal and ratio <= args.standing:
            standing[rule] += 1
        key = (cell, round(box.center().x, 3), round(box.center().y, 3))
        entry = gates.setdefault(key, {"rules": [], "ratio": 0.0, "standing": True})
        entry["rules"].append(rule)
        entry["ratio"] = max(entry["ratio"], ratio or 0.0)
        entry["standing"] = entry["standing"] and metal and ratio <= args.standing
    if rule not in RULES:
        unknown.append(rule)

print(f"{'rule':18} {'markers':>8} {'up to ' + format(args.standing, 'g'):>10} {'largest ratio':>14}")
for rule in list(RULES) + sorted(set(categories) - set(RULES)):
    metal = rule.startswith(("Ant.b_", "Ant.e_"))
    ratio = f"{largest[rule]:.1f}" if rule in largest else "-"
    print(f"{rule:18} {counts[rule]:8d} {standing[rule] if metal else '-':>10} {ratio:>14}")

if gates:
    print("gate shapes with markers, at their centre in the cell that holds the marker (um), largest ratio first")
    ordered = sorted(gates.items(), key=lambda pair: -pair[1]["ratio"])
    for (cell, x, y), entry in ordered[:args.list]:
        ratio = f"{entry['ratio']:.1f}" if entry["ratio"] else "-"
        print(f"  {cell} ({x:.3f}, {y:.3f})  ratio {ratio:>8}  first {entry['rules'][0]}, {len(entry['rules'])} rules")
    if len(ordered) > args.list:
        print(f"  {len(ordered) - args.list} more not listed")

for rule in RULES:
    if counts[rule]:
        print(f"fail  {rule}: {counts[rule]} markers, largest ratio {largest[rule]:.1f}" if rule in largest
              else f"fail  {rule}: {counts[rule]} markers")
for rule in sorted(set(unknown)):
    print(f"fail  {rule}: {counts[rule]} markers of a rule outside the deck's list")
if gates:
    near = sum(1 for entry in gates.values() if entry["standing"])
    fail(f"{len(gates)} gate shapes with markers, {near} of them with a metal ratio up to {args.standing:g} only")
print(f"pass  antenna: no markers in {len(categories)} rules")
