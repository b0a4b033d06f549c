import sys
import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1:3]
left, bottom, right, top = (float(value) for value in sys.argv[3:7])

view = lay.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
view.max_hier()

# TopMetal1, TopMetal2 and the vias between them
for layer, colour, pattern in ((126, 0x2050e0, 1), (134, 0xe02020, 5), (133, 0x000000, 0)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.zoom_box(db.DBox(left, bottom, right, top))
view.save_image(png, 900, int(900 * (top - bottom) / (right - left)))
