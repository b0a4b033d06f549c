import sys

import klayout.db as db

gds, boxes = sys.argv[1:3]
keepout = None
for line in open(boxes):
    name, *values = line.split()
    if name == "keepout":
        keepout = [float(value) for value in values]
if keepout is None:
    sys.exit(f"fail  keep-out: {boxes} gives no keep-out")

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
area = db.DBox(*keepout).to_itype(layout.dbu).enlarged(-1, -1)

# shapes that reach into the keep-out, not only touch its edge
found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    # the kit's boundary layer outlines the whole die
    if info.layer == 189:
        continue
    shapes = db.RecursiveShapeIterator(layout, top, index, area, False)
    while not shapes.at_end():
        found.setdefault(f"{info.layer}/{info.datatype}", []).append(shapes.cell().name)
        shapes.next()

if found:
    layer, cells = next(iter(found.items()))
    print(f"fail  keep-out: {sum(len(cells) for cells in found.values())} shapes of {top.name} on {len(found)} layers "
          f"reach into {' '.join(map(str, keepout))} um, the first on {layer} in {cells[0]}")
    sys.exit(1)
print(f"pass  keep-out: no shape of {top.name} in {gds.rsplit('/', 1)[-1]} reaches into {' '.join(map(str, keepout))} um "
      f"on any of its {len(layout.layer_indexes())} layers but the boundary")
