import os
out = "tests/cases/checks"
head = 'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN {name} ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( {w} {h} ) ;\n'

def rows(w, h, margin=10080):
    text, y, i = "", 11340, 0
    sites = (w - 2 * margin) // 480
    while y + 3780 <= h - 11340:
        text += f"ROW ROW_{i} CoreSite {margin} {y} {'FS' if i % 2 == 0 else 'N'} DO {sites} BY 1 STEP 480 0 ;\n"
        y += 3780
        i += 1
    return text

def block(kind, items):
    return f"{kind} {len(items)} ;\n" + "".join(items) + f"END {kind}\n"

def comp(name, master, x, y):
    return f"- {name} {master} + PLACED ( {x} {y} ) N ;\n"

def net(name, pins, extra=""):
    return f"- {name} " + " ".join(f"( {i} {p} )" for i, p in pins) + extra + " ;\n"

# clock: one flop beside the root, one behind a long chain of buffers
w, h = 700000, 200000
comps = [comp("clkbuf_0", "sg13g2_buf_8", 20160, 11340), comp("near", "sg13g2_dfrbpq_1", 40320, 11340)]
nets = []
chain = 60
for i in range(chain):
    comps.append(comp(f"clkbuf_chain_{i}", "sg13g2_buf_1", 20160 + 10080 * i, 11340 + 3780 * (2 + (i % 20))))
comps.append(comp("far", "sg13g2_dfrbpq_1", 650880, 11340))
nets.append(net("clk_sys", [("PIN", "clk_sys"), ("clkbuf_0", "A")]))
nets.append(net("clknet_0", [("clkbuf_0", "X"), ("near", "CLK"), ("clkbuf_chain_0", "A")]))
for i in range(chain - 1):
    nets.append(net(f"clknet_chain_{i}", [(f"clkbuf_chain_{i}", "X"), (f"clkbuf_chain_{i + 1}", "A")]))
nets.append(net("clknet_far", [(f"clkbuf_chain_{chain - 1}", "X"), ("far", "CLK")]))
nets.append(net("d", [("PIN", "d"), ("near", "D"), ("far", "D")]))
nets.append(net("rst_sys_n", [("PIN", "rst_sys_n"), ("near", "RESET_B"), ("far", "RESET_B")]))
pins = ["- clk_sys + NET clk_sys + DIRECTION INPUT + USE SIGNAL ;\n",
        "- d + NET d + DIRECTION INPUT + USE SIGNAL ;\n",
        "- rst_sys_n + NET rst_sys_n + DIRECTION INPUT + USE SIGNAL ;\n"]
with open(f"{out}/clock_bad.def", "w") as f:
    f.write(head.format(name="tracker", w=w, h=h) + rows(w, h) + block("COMPONENTS", comps) + block("PINS", pins) + block("NETS", nets) + "END DESIGN\n")

# hold: a built tree, and delay cells named as the hold repair names them on every data input
w, h = 200000, 100000
comps = [comp("clkbuf_0", "sg13g2_buf_8", 20160, 11340)]
nets = [net("clk_sys", [("PIN", "clk_sys"), ("clkbuf_0", "A")])]
clock = [("clkbuf_0", "X")]
for i in range(4):
    comps.append(comp(f"flop_{i}", "sg13g2_dfrbpq_1", 40320 + 15360 * i, 11340))
    comps.append(comp(f"hold{i + 1}", "sg13g2_dlygate4sd3_1", 40320 + 15360 * i, 15120))
    clock.append((f"flop_{i}", "CLK"))
    nets.append(net(f"d_{i}", [("PIN", f"d[{i}]"), (f"hold{i + 1}", "A")]))
    nets.append(net(f"net{i}", [(f"hold{i + 1}", "X"), (f"flop_{i}", "D")]))
nets.append(net("clknet_0", clock))
pins = ["- clk_sys + NET clk_sys + DIRECTION INPUT + USE SIGNAL ;\n"] + [f"- d[{i}] + NET d_{i} + DIRECTION INPUT + USE SIGNAL ;\n" for i in range(4)]
with open(f"{out}/hold_bad.def", "w") as f:
    f.write(head.format(name="tracker", w=w, h=h) + rows(w, h) + block("COMPONENTS", comps) + block("PINS", pins) + block("NETS", nets) + "END DESIGN\n")

# utilization: a routed tracker far under its target
w, h = 400000, 300000
comps = [comp("flop_0", "sg13g2_dfrbpq_1", 40320, 11340), comp("flop_1", "sg13g2_dfrbpq_1", 80640, 11340)]
nets = [net("q_0", [("flop_0", "Q"), ("flop_1", "D")], "\n  + ROUTED Metal2 ( 50000 13000 ) ( * 20000 ) ( 90000 * )")]
with open(f"{out}/utilization_bad.def", "w") as f:
    f.write(head.format(name="tracker", w=w, h=h) + rows(w, h) + block("COMPONENTS", comps) + block("NETS", nets) + "END DESIGN\n")

# channels: four partitions, one pair 80 um apart
w, h = 3000000, 2400000
tw, th = 1300800, 1111320
x0, y0 = 30240, 30240
spots = {"u_tracker_1": (x0, y0), "u_tracker_0": (x0 + tw + 60000, y0),
         "u_tracker_2": (x0, y0 + th + 60000), "u_tracker_3": (x0 + tw + 80000, y0 + th + 60000)}
comps = [f"- {n} tracker + FIXED ( {x} {y} ) N ;\n" for n, (x, y) in spots.items()]
with open(f"{out}/channels_bad.def", "w") as f:
    f.write(head.format(name="receiver", w=w, h=h) + block("COMPONENTS", comps) + "END DESIGN\n")

# flat timing: trackers whose chain output runs through twenty delay cells
delays = 20
lines = ["module tracker (clk_sys, rst_sys_n, inst_id, res_in_valid, res_in_data, res_in_tag, res_out_valid,",
         "  res_out_data, res_out_tag, scan_en, test_mode, scan_in, scan_out);",
         "  input clk_sys;", "  input rst_sys_n;", "  input [1:0] inst_id;", "  input res_in_valid;",
         "  input [31:0] res_in_data;", "  input [15:0] res_in_tag;", "  output res_out_valid;",
         "  output [31:0] res_out_data;", "  output [15:0] res_out_tag;", "  input scan_en;", "  input test_mode;",
         "  input [1:0] scan_in;", "  output [1:0] scan_out;",
         "  wire in_valid;", "  wire out_valid;"] + [f"  wire delay_{i};" for i in range(delays)]
lines += ["  sg13g2_dfrbpq_1 in_register (.D(res_in_valid), .CLK(clk_sys), .RESET_B(rst_sys_n), .Q(in_valid));",
          "  sg13g2_dfrbpq_1 out_register (.D(in_valid), .CLK(clk_sys), .RESET_B(rst_sys_n), .Q(out_valid));"]
source = "out_valid"
for i in range(delays):
    lines.append(f"  sg13g2_dlygate4sd3_1 delay_cell_{i} (.A({source}), .X(delay_{i}));")
    source = f"delay_{i}"
lines += [f"  assign res_out_valid = {source};", "endmodule", ""]
with open(f"{out}/flat_tracker.v", "w") as f:
    f.write("\n".join(lines))

ports = [("input", "clk_sys", 1), ("input", "rst_sys_n", 1), ("input", "fft_valid", 1), ("output", "fft_ready", 1),
         ("input", "fft_data", 32), ("input", "fft_tag", 12), ("input", "smp_valid", 1), ("input", "smp_data", 32),
         ("input", "clk_nav", 1), ("input", "rst_nav_n", 1), ("input", "link_rx_valid", 1), ("output", "link_rx_ready", 1),
         ("input", "link_rx_data", 32), ("output", "link_tx_valid", 1), ("input", "link_tx_ready", 1),
         ("output", "link_tx_data", 32), ("input", "scan_en", 1), ("input", "test_mode", 1), ("input", "scan_in", 8),
         ("output", "scan_out", 8)]
lines = ["module receiver (" + ", ".join(name for _, name, _ in ports) + ");"]
lines += [f"  {way} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};" for way, name, width in ports]
lines += ["  wire issue_valid;", "  wire nav_valid;"] + [f"  wire chain_{i};" for i in range(5)]
lines += ["  sg13g2_dfrbpq_1 issue_register (.D(fft_valid), .CLK(clk_sys), .RESET_B(rst_sys_n), .Q(chain_0));",
          "  sg13g2_dfrbpq_1 write_back_register (.D(chain_4), .CLK(clk_sys), .RESET_B(rst_sys_n), .Q(fft_ready));",
          "  sg13g2_dfrbpq_1 link_register (.D(link_rx_valid), .CLK(clk_nav), .RESET_B(rst_nav_n), .Q(link_tx_valid));"]
for i in range(4):
    lines.append(f"  tracker u_tracker_{i} (.clk_sys(clk_sys), .rst_sys_n(rst_sys_n), .res_in_valid(chain_{i}), "
                 f".res_out_valid(chain_{i + 1}), .scan_en(scan_en), .test_mode(test_mode));")
lines += ["endmodule", ""]
with open(f"{out}/flat_receiver.v", "w") as f:
    f.write("\n".join(lines))

spef = ['*SPEF "ieee 1481-1999"', '*DESIGN "{}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []',
        '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '']
nets = {"receiver": ("chain_0", "issue_register:Q O", "u_tracker_0:res_in_valid I"),
        "tracker": ("in_valid", "in_register:Q O", "out_register:D I")}
for name, (net, driver, load) in nets.items():
    body = [f"*D_NET {net} 0.01", "*CONN", f"*I {driver}", f"*I {load}", "*CAP", f"1 {driver.split()[0]} 0.01", "*END", ""]
    with open(f"{out}/flat_{name}.spef", "w") as f:
        f.write("\n".join(spef).replace("{}", name) + "\n".join(body))
