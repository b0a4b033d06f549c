import re
import sys

definition, output = sys.argv[1:3]
text = open(definition).read()

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if not section:
    sys.exit(f"pin_order: no PINS section in {definition}")

# signal pins with one placed shape
pins = []
for entry in section.group(1).split("\n    - ")[1:]:
    name = entry.split()[0]
    if "USE POWER" in entry or "USE GROUND" in entry:
        continue
    layer = re.search(r"LAYER (\S+)", entry)
    placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    direction = re.search(r"DIRECTION (\w+)", entry)
    if not (layer and placed and direction):
        sys.exit(f"pin_order: pin {name} has no layer, place or direction")
    x, y = int(placed.group(1)), int(placed.group(2))
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    edge = min(gaps, key=gaps.get)
    along = y if edge in ("west", "east") else x
    pins.append((edge, along, name, direction.group(1).lower(), layer.group(1), x / units, y / units))

if not pins:
    sys.exit(f"pin_order: no signal pin in {definition}")

# counter-clockwise from the south-west corner
order = {"south": 0, "east": 1, "north": 2, "west": 3}
pins.sort(key=lambda pin: (order[pin[0]], pin[1] if pin[0] in ("south", "east") else -pin[1]))
with open(output, "w") as out:
    out.write("edge,index,pin,direction,layer,x_um,y_um\n")
    index = {}
    for edge, _, name, direction, layer, x, y in pins:
        index[edge] = index.get(edge, 0) + 1
        out.write(f"{edge},{index[edge]},{name},{direction},{layer},{x:.3f},{y:.3f}\n")
print(f"pin_order: {len(pins)} pins, " + ", ".join(f"{edge} {count}" for edge, count in index.items()))
