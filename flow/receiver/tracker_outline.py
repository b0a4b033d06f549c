"""Outline abstract of the tracker partition, used until its own LEF is written."""

import sys

width, height = 1200.0, 1025.0
pitch = 2.0
corner_offset = 40.0


def bus(name, width, direction):
    return [(f"{name}[{bit}]", direction) for bit in range(width)]


res_out = [("res_out_valid", "OUTPUT")] + bus("res_out_data", 32, "OUTPUT") + bus("res_out_tag", 16, "OUTPUT")
res_in = [("res_in_valid", "INPUT")] + bus("res_in_data", 32, "INPUT") + bus("res_in_tag", 16, "INPUT")
control = [("clk_sys", "INPUT"), ("rst_sys_n", "INPUT")] + bus("inst_id", 2, "INPUT") + [
    ("scan_en", "INPUT"), ("test_mode", "INPUT")] + bus("scan_in", 2, "INPUT") + bus("scan_out", 2, "OUTPUT")

# pins on the north edge: res_out at the west end, res_in at the east end, the rest between
places = []
x = corner_offset
for pin in res_out:
    places.append((pin, x))
    x += pitch
x = width / 2 - len(control) * 2 * pitch
for pin in control:
    places.append((pin, x))
    x += 4 * pitch
x = width - corner_offset - len(res_in) * pitch
for pin in res_in:
    places.append((pin, x))
    x += pitch

lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO tracker", "  CLASS BLOCK ;",
         "  ORIGIN 0 0 ;", "  FOREIGN tracker 0 0 ;", f"  SIZE {width} BY {height} ;", "  SYMMETRY X Y ;"]
for (name, direction), x in places:
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
              "      LAYER Metal4 ;", f"        RECT {x - 0.105:.3f} {height - 0.5:.3f} {x + 0.105:.3f} {height:.3f} ;",
              "    END", f"  END {name}"]

# supply stripes on TopMetal1, as the partition's own grid will have them
for net, use, offset in (("VDD", "POWER", 20.0), ("VSS", "GROUND", 57.8)):
    lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER TopMetal1 ;"]
    x = offset
    while x + 2.2 < width - 10:
        lines.append(f"        RECT {x:.3f} 10 {x + 2.2:.3f} {height - 10:.3f} ;")
        x += 75.6
    lines += ["    END", f"  END {net}"]

lines.append("  OBS")
for layer in ("Metal1", "Metal2", "Metal3", "Metal5"):
    lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {width} {height} ;"]
lines += ["    LAYER Metal4 ;", f"      RECT 0 0 {width} {height - 1.0} ;"]
lines += ["    LAYER TopMetal1 ;", f"      RECT 0 0 {width} 8 ;", f"      RECT 0 {height - 8} {width} {height} ;"]
lines += ["  END", "END tracker", "END LIBRARY"]

with open(sys.argv[1], "w") as out:
    out.write("\n".join(lines) + "\n")
