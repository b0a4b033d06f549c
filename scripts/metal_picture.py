#!/usr/bin/env python3
"""Picture of a metal change on the assembled GDS: the metal layers around the change, with
the wires and vias that it added drawn over them in yellow.

usage: metal_picture.py BEFORE.def AFTER.def AFTER.gds TOP OUTPUT.png
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_diff import read_def  # noqa: E402

MARGIN = 20.0
PIXELS = 1400
# the kit's GDS numbers of the routing layers, with a colour each
LAYERS = [
    ('Metal1', 8, '#203850'), ('Metal2', 10, '#602828'), ('Metal3', 30, '#305028'),
    ('Metal4', 50, '#403060'), ('Metal5', 67, '#604020'), ('TopMetal1', 126, '#403028'),
]
MARK = (1000, 0)


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__.strip())
    before, _, _ = read_def(sys.argv[1])
    after, _, _ = read_def(sys.argv[2])
    added = []
    for name in after:
        old = before.get(name, (None, frozenset()))[1]
        added.extend(after[name][1] - old)
    if not added:
        raise SystemExit('the two layouts have the same wires')

    view = lay.LayoutView()
    view.load_layout(sys.argv[3], True)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = layout.cell(sys.argv[4])
    if top is None:
        raise SystemExit(f'{sys.argv[3]}: no cell {sys.argv[4]}')
    units = 1000.0
    mark = layout.layer(*MARK)
    points = []
    for element in added:
        if element[0] == 'wire':
            path = [db.Point(int(point[0]), int(point[1])) for point in element[2] if len(point) < 4]
            if len(path) > 1:
                top.shapes(mark).insert(db.Path(path, 800))
            points.extend(path)
        else:
            centre = db.Point(int(element[2][0]), int(element[2][1]))
            top.shapes(mark).insert(db.Box(centre.x - 600, centre.y - 600, centre.x + 600, centre.y + 600))
            points.append(centre)
    x0 = min(point.x for point in points) / units - MARGIN
    y0 = min(point.y for point in points) / units - MARGIN
    x1 = max(point.x for point in points) / units + MARGIN
    y1 = max(point.y for point in points) / units + MARGIN

    view.clear_layers()
    for name, number, colour in LAYERS + [('change', MARK[0], '#ffd700')]:
        node = lay.LayerProperties()
        node.source = f'{number}/0@1'
        node.name = name
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0 if name == 'change' else 5
        view.insert_layer(view.end_layers(), node)
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(PIXELS * (y1 - y0) / (x1 - x0))
    view.save_image(sys.argv[5], PIXELS, height)
    print(f'wrote {sys.argv[5]}: {len(added)} wires and vias added, {x1 - x0:.0f} by {y1 - y0:.0f} um at {x0:.0f}, {y0:.0f}')


if __name__ == '__main__':
    main()
