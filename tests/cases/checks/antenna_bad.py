import sys
import klayout.db as db

kit_gds, out_gds = sys.argv[1:3]

kit = db.Layout()
kit.read(kit_gds)
layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("antenna_bad")

cells = {}
for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
    cells[name] = layout.create_cell(name)
    cells[name].copy_tree(kit.cell(name))

def layer(number, datatype=0):
    return layout.layer(number, datatype)

activ, poly, metal1, via1, metal2, via2, metal3 = (layer(1), layer(5), layer(8), layer(19), layer(10), layer(29), layer(30))

# gate area of the inverter, to size each wire for a given ratio
inverter = cells["sg13g2_inv_1"]
gate = (db.Region(inverter.begin_shapes_rec(poly)) & db.Region(inverter.begin_shapes_rec(activ))).area() * kit.dbu ** 2
pin_metal1 = 0.315 * 0.33
width = 0.2

def um(value):
    return int(round(value / layout.dbu))

def place(name, x, y):
    top.insert(db.CellInstArray(cells[name].cell_index(), db.Trans(um(x), um(y))))

def box(layer_index, x1, y1, x2, y2):
    top.shapes(layer_index).insert(db.Box(um(x1), um(y1), um(x2), um(y2)))

def cut(layer_index, x, y):
    box(layer_index, x - 0.095, y - 0.095, x + 0.095, y + 0.095)

# an inverter whose input A (Metal1 at 0.31..0.625, 1.52..1.85) takes a Metal2 wire of the given ratio
def inverter_with_wire(y, ratio):
    place("sg13g2_inv_1", 0, y)
    length = (ratio * gate - pin_metal1) / width
    cut(via1, 0.47, y + 1.685)
    box(metal2, 0.37, y + 1.585, 0.37 + length, y + 1.785)
    return 0.37 + length

# no diode: one far over the limit, one between the limit and 220
inverter_with_wire(0, 600)
inverter_with_wire(10, 210)

# the diode is joined only from Metal3, after the Metal2 wire has charged the gate
end = inverter_with_wire(20, 400)
place("sg13g2_antennanp", end + 2, 20)
cut(via2, end - 0.1, 21.685)
box(metal3, end - 0.2, 21.585, end + 2.6, 21.785)
cut(via2, end + 2.5, 21.685)
box(metal2, end + 2.4, 21.585, end + 2.6, 22.2)
cut(via1, end + 2.5, 22.1)

# a diode beside the input on Metal1 protects the gate at every layer
place("sg13g2_antennanp", -1.44, 30)
box(metal1, -1.06, 31.52, 0.625, 31.85)
inverter_with_wire(30, 600)

layout.write(out_gds)
print(f"wrote {out_gds}: gate area {gate:.4f} um2, wires for ratios 600, 210, 400 (diode on Metal3) and 600 (diode on Metal1)")
