import sys
import klayout.db as db

# pairs of TopMetal2 lines: widths, space and run in um, and whether TM2.bR forbids them
CASES = [
    ("wide pair 4 um apart", 8.0, 8.0, 4.0, 100.0, True),
    ("wide beside narrow 3 um apart", 8.0, 2.0, 3.0, 60.0, True),
    ("wide pair 5 um apart", 8.0, 8.0, 5.0, 100.0, False),
    ("wide pair 4 um apart over 50 um", 8.0, 8.0, 4.0, 50.0, False),
    ("narrow pair 4 um apart", 5.0, 4.0, 4.0, 100.0, False),
]
# a line 2 um wide that ends in a block 8 um wide, under another line 2 um wide and 3 um away:
# length of the block and whether TM2.bR forbids the pair
BLOCK_CASES = [
    ("block of 20 um beside a line", 20.0, False),
    ("block of 60 um beside a line", 60.0, True),
]
PITCH = 200.0


def write(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top_metal2_space_bad")
    metal = layout.layer(134, 0)
    for index, (_, lower, upper, space, run, _) in enumerate(CASES):
        x = index * PITCH
        top.shapes(metal).insert(db.DBox(x, 0, x + run, lower))
        top.shapes(metal).insert(db.DBox(x, lower + space, x + run, lower + space + upper))
    for index, (_, length, _) in enumerate(BLOCK_CASES, len(CASES)):
        x = index * PITCH
        top.shapes(metal).insert(db.DBox(x, -6.0, x + length, 2.0))
        top.shapes(metal).insert(db.DBox(x + length, 0.0, x + 120.0, 2.0))
        top.shapes(metal).insert(db.DBox(x, 5.0, x + 120.0, 7.0))
    layout.write(path)


def markers(path):
    import klayout.rdb as rdb
    report = rdb.ReportDatabase("")
    report.load(path)
    names = {category.rdb_id(): category.name() for category in report.each_category()}
    if "TM2.bR" not in names.values():
        raise SystemExit("fail  top metal space: the report has no TM2.bR category")
    found = []
    for item in report.each_item():
        values = list(item.each_value())
        if len(values) != 1 or not values[0].is_polygon():
            raise SystemExit(f"fail  top metal space: a marker of {names[item.category_id()]} is not one polygon")
        found.append((names[item.category_id()], values[0].polygon().bbox()))
    return found


def count(path):
    found = markers(path)
    for rule, box in found:
        centre = box.center()
        print(f"fail  top metal space: {rule} at ({centre.x:.2f}, {centre.y:.2f}), space {min(box.width(), box.height()):.2f} um "
              f"over {max(box.width(), box.height()):.2f} um")
    if not found:
        print("pass  top metal space: no marker")
    return 1 if found else 0


def judge(path):
    cases = [(name, forbidden) for name, *_, forbidden in CASES + BLOCK_CASES]
    found = [0] * len(cases)
    for rule, box in markers(path):
        index = int(box.center().x // PITCH)
        if rule != "TM2.bR" or not 0 <= index < len(cases):
            print(f"fail  top metal space: {rule} outside every case at {box}")
            return 1
        found[index] += 1
    status = 0
    for (name, forbidden), markers_found in zip(cases, found):
        right = markers_found == 1 if forbidden else markers_found == 0
        print(f"{'pass' if right else 'fail'}  {name}: {markers_found} markers, {'one' if forbidden else 'none'} expected")
        if not right:
            status = 1
    return status


if __name__ == "__main__":
    action, path = sys.argv[1:3]
    if action == "write":
        write(path)
    elif action == "count":
        sys.exit(count(path))
    else:
        sys.exit(judge(path))
