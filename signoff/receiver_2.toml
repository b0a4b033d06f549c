include = ["signoff/receiver.limits.toml", "signoff/receiver.ports.toml"]
design = "release2/receiver.json"

[files]
synth = "build/release2/flow_receiver/final/receiver_synth.v"
def = "build/release2/flow_receiver/final/receiver.def"
gds = "build/release2/flow_receiver/final/receiver.gds"

[[mode]]
name = "func"
sdc = ["constraints/receiver.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/receiver.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "tracker"
lef = "build/release2/flow/tracker/final/tracker.lef"
gds = "build/release2/flow/tracker/final/tracker.gds"
report = "build/signoff/tracker_2/report.json"
lib = { slow = "build/release2/flow/tracker/final/tracker_slow.lib", typical = "build/release2/flow/tracker/final/tracker_typ.lib", fast = "build/release2/flow/tracker/final/tracker_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan segments are stitched into the placed netlist after the trackers' chains"

[[crossing]]
scheme = "reset"
from = ["rst_sys_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of the system clock"

[[crossing]]
scheme = "reset"
from = ["rst_nav_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the reset synchronizer of the navigation clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet_link.u_rx_fifo.read_gray", "u_packet_link.u_rx_fifo.write_gray", "u_packet_link.u_tx_fifo.read_gray", "u_packet_link.u_tx_fifo.write_gray", "u_packet_link.u_rx_framer.malformed_gray"]
modes = ["func"]
reason = "the link FIFOs' pointers and the malformed-packet count cross in Gray code, one bit changing at a time, each bit into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_packet_link.u_nav_handshake.open", "u_packet_link.u_sys_handshake.open"]
modes = ["func"]
reason = "each side of the link's reset handshake passes its open flag, a level that holds for many cycles, into the peer's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.u_sync.q"]
modes = ["func"]
reason = "the released system reset is the peer reset of the navigation side's handshake, which catches it in a reset synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_packet_link.u_tx_fifo.g_row[*].stored", "u_packet_link.u_rx_fifo.g_row[*].stored"]
modes = ["func"]
reason = "FIFO words are written a row at a time and read only once the write pointer, passed through the read side's synchronizers, has moved past their row"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock branch or domain"

[[allow]]
what = "unread_input"
names = ["smp_data[0]", "smp_data[1]", "smp_data[2]", "smp_data[3]", "smp_data[4]", "smp_data[5]", "smp_data[6]", "smp_data[7]", "smp_data[16]", "smp_data[17]", "smp_data[18]", "smp_data[19]", "smp_data[20]", "smp_data[21]", "smp_data[22]", "smp_data[23]"]
reason = "the cell search takes the eight most significant bits of I and Q, as the specification's cell search section states"

# release 1.2 changes wires, vias and connections of the routed receiver of 1.1 alone
# release 2.0 drops in where the receiver of 1.2 sat: the same outline, ports, pins and pin order
# the kit's deck misses TM2.bR between two wide straps, such as those of the top's grid, so the project's
# own deck checks that rule
[decks]
own = ["scripts/top_metal2_space.drc"]

[frozen]
start = "build/metal/receiver/final/receiver.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is drawn again from its RTL inside the outline, ports and pins of the receiver of 1.2, so that it drops in where 1.2 sat"

# 20% under release 1.2's receiver, 83.682 mW on the bench's workload with each tracker at the
# power of its own run (run 016): 0.8 x 83.682 = 66.95 mW
[[goal]]
figure = "power_mw"
max = 66.9
