import re
import sys
from decimal import Decimal


def fail(message):
    print(f"fail  abstract: {message}")
    sys.exit(1)


def read_boxes(path):
    boxes = {}
    for line in open(path):
        name, *values = line.split()
        boxes[name] = tuple(Decimal(value) for value in values)
    if set(boxes) != {"die", "keepout"}:
        fail(f"{path} gives {sorted(boxes)}, not the die and the keep-out")
    return boxes["die"], boxes["keepout"]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rect, hole):
    if not overlaps(rect, hole):
        return [rect]
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = max(x1, hole[0]), max(y1, hole[1]), min(x2, hole[2]), min(y2, hole[3])
    pieces = [(x1, y1, hx1, y2), (hx2, y1, x2, y2), (hx1, y1, hx2, hy1), (hx1, hy2, hx2, y2)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def obstructions(text):
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not section:
        fail("no OBS section")
    layers = {}
    layer = None
    for line in section.group(1).splitlines():
        named = re.fullmatch(r"\s*LAYER (\S+) ;", line)
        rect = re.fullmatch(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if named:
            layer = named.group(1)
            layers.setdefault(layer, [])
        elif rect and layer:
            layers[layer].append(tuple(Decimal(value) for value in rect.groups()))
        else:
            fail(f"unread line in OBS: {line.strip()}")
    return section, layers


def check(text, die, keepout):
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size or (Decimal(size.group(1)), Decimal(size.group(2))) != (die[2] - die[0], die[3] - die[1]):
        fail("the macro's size is not the die's")
    _, layers = obstructions(text)
    faults = [(layer, rect) for layer, rects in layers.items() for rect in rects if overlaps(rect, keepout)]
    pins = re.findall(r"^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text[:text.index("\n  OBS\n")], re.M)
    faults += [("pin", rect) for rect in (tuple(Decimal(value) for value in pin) for pin in pins) if overlaps(rect, keepout)]
    if faults:
        layer, rect = faults[0]
        fail(f"{len(faults)} shapes lie in the keep-out, the first on {layer} at {' '.join(map(str, rect))}")
    if "OVERLAP" not in layers:
        fail("no OVERLAP outline")
    return layers


mode, lef, boxes = sys.argv[1:4]
die, keepout = read_boxes(boxes)
text = open(lef).read()

if mode == "open":
    section, layers = obstructions(text)
    if "OVERLAP" in layers:
        fail("the abstract already has an OVERLAP outline")
    lines = ["  OBS"]
    for layer, rects in layers.items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(map(str, piece))} ;" for rect in rects for piece in subtract(rect, keepout)]
    # the outline of the block for placement, so that the keep-out's own block can stand inside the die
    lines.append("    LAYER OVERLAP ;")
    lines += [f"     RECT  {' '.join(map(str, piece))} ;" for piece in subtract(die, keepout)]
    text = text[:section.start()] + "\n".join(lines) + "\n  END\n" + text[section.end():]
    with open(sys.argv[4], "w") as out:
        out.write(text)
elif mode != "check":
    fail(f"no mode {mode}")

layers = check(text, die, keepout)
print(f"pass  abstract: no obstruction or pin on {len(layers) - 1} layers lies in the keep-out "
      f"({' '.join(map(str, keepout))} um), and the OVERLAP outline leaves it out")
