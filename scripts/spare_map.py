"""Map of an ECO's cells over a routed DEF, as SVG: macros and partitions, placement
blockages, spare groups with their 150 um reach, and the cells of the release number."""
import re
import sys

REACH = 150.0
WIDTH = 900

definition, lef_paths, output = sys.argv[1], sys.argv[2].split(","), sys.argv[3]

# macro sizes from the LEFs that the DEF uses
sizes = {}
for path in lef_paths:
    name = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and name:
            sizes[name] = (float(found.group(1)), float(found.group(2)))

units = 1000.0
die = None
blocks = []
blockages = []
groups = {}
release = []
section = None
for line in open(definition):
    found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if found:
        units = float(found.group(1))
    found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
    if found:
        die = [int(value) / units for value in found.groups()]
    if re.match(r"(COMPONENTS|BLOCKAGES|NETS|PINS|SPECIALNETS)\b", line):
        section = line.split()[0]
    if line.startswith("END "):
        section = None
    if section == "BLOCKAGES":
        found = re.match(r"\s*- PLACEMENT.*RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if found:
            blockages.append(([int(value) / units for value in found.groups()], "SOFT" in line))
    if section == "COMPONENTS":
        found = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", line)
        if not found:
            continue
        name, master, x, y = found.group(1), found.group(2), int(found.group(3)) / units, int(found.group(4)) / units
        if master in sizes and not master.startswith("sg13g2_"):
            width, height = sizes[master]
            if re.search(r" (S|N|FS|FN) ;", line) is None:
                width, height = height, width
            blocks.append((name, x, y, width, height))
        spare = re.match(r"spare_(\d+)_", name)
        if spare:
            groups.setdefault(int(spare.group(1)), []).append((x, y))
        elif "release" in name:
            release.append((x, y))

if die is None:
    sys.exit(f"{definition}: no DIEAREA")
scale = WIDTH / (die[2] - die[0])
height = (die[3] - die[1]) * scale


def point(x, y):
    return (x - die[0]) * scale, height - (y - die[1]) * scale


shapes = [f'<rect x="0" y="0" width="{WIDTH:.1f}" height="{height:.1f}" fill="#f4f4f4" stroke="#000"/>']
for box, soft in blockages:
    x0, y1 = point(box[0], box[1])
    x1, y0 = point(box[2], box[3])
    colour = "#e8e0c8" if soft else "#c8a0a0"
    shapes.append(f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{x1 - x0:.1f}" height="{y1 - y0:.1f}" fill="{colour}"/>')
for name, x, y, width, block_height in blocks:
    x0, y1 = point(x, y)
    x1, y0 = point(x + width, y + block_height)
    shapes.append(f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{x1 - x0:.1f}" height="{y1 - y0:.1f}" '
                  f'fill="#b8c8e0" stroke="#506080"/>')
for cells in groups.values():
    cx = sum(x for x, _ in cells) / len(cells)
    cy = sum(y for _, y in cells) / len(cells)
    px, py = point(cx, cy)
    shapes.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="{REACH * scale:.1f}" fill="#40a040" fill-opacity="0.08"/>')
    shapes.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="3" fill="#208020"/>')
for x, y in release:
    px, py = point(x, y)
    shapes.append(f'<circle cx="{px:.1f}" cy="{py:.1f}" r="2" fill="#d02020"/>')

with open(output, "w") as svg:
    svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH}" height="{height:.0f}" '
              f'viewBox="0 0 {WIDTH} {height:.1f}">\n')
    svg.write(f"<!-- written by scripts/spare_map.py from {definition} -->\n")
    for shape in shapes:
        svg.write(shape + "\n")
    svg.write("</svg>\n")
print(f"{output}: {len(groups)} spare groups, {len(release)} cells of the release number, {len(blocks)} macros")
