Integration notes
=================

The receiver is delivered as one hard macro for the SoC floorplan. It holds four instances of the hardened ``tracker`` partition, the top's own logic and six buffer SRAMs, and it is timed, extracted and checked as a whole. ``make handoff`` writes every view of release 2.3 named here under ``build/handoff``, with a manifest of checksums that names the release. The figures below are those of release 2.3 from run 024 (``runs/``). Release 2.3 keeps the outline, ports, pins and pin order of releases 1.2 and 2.0, so a SoC floorplan made for them takes it unchanged. ``make handoff-1.2``, ``make handoff-1.1`` and ``make handoff-1.0`` write the views of the earlier releases under ``build/handoff-1.x``.

Outline and keep-out
--------------------

=============================  =================================================================
Item                           Value
=============================  =================================================================
Die                            3,779.52 by 2,362.20 um, 1.6 to 1, origin in the south-west corner
Core                           30.24 um inside the die on the west, south and east sides
Keep-out                       450 by 450 um in the south-east corner of the die, (3,329.52, 0)
                               to (3,779.52, 450.00), free of cells, wiring and supply shapes on
                               every layer
Tracker partitions             1,289.28 by 1,096.20 um each, a 2 by 2 block in the west of the
                               die with 60 um channels
Routing layers                 Metal2 to TopMetal1 for signals, TopMetal2 for the supply straps
=============================  =================================================================

The keep-out is reserved for the RF synthesizer. The receiver's abstract (``receiver.lef``) carries obstructions over the whole die except the keep-out, so the SoC's router may use the keep-out on any layer and must not cross the rest of the macro.

Pins
----

Every signal pin lies on the die edge, on Metal4 on the north and south edges and on Metal3 on the west edge. The pins of each team lie together:

==========  =====================================================  ====================================================
Edge        Pins, west to east, x in um                            Team
==========  =====================================================  ====================================================
South       ``smp_data`` 2,699.52 to 2,879.52, ``rst_sys_n``       modem, 81 pins between the top's column and the
            2,759.52, ``smp_valid``, ``fft_data`` 3,181.92 to      keep-out, on Metal4
            3,311.52, ``fft_tag``, ``fft_valid``, ``fft_ready``,
            ``clk_sys`` 3,317.28
North       ``link_tx_data`` 2,963.52 to 3,196.32,                 navigation, 70 pins above the top's column, on
            ``link_tx_ready``, ``link_tx_valid``, ``clk_nav``      Metal4
            3,227.52, ``link_rx_ready``, ``rst_nav_n`` 3,261.12,
            ``link_rx_valid``, ``link_rx_data`` 3,294.72 to
            3,467.52
West        ``scan_in``, ``scan_out``, ``scan_en``,                test, in the central channel
            ``test_mode``
==========  =====================================================  ====================================================

``make handoff`` writes the full pin order of each team's ports from the routed database, with edge, order, layer, position, direction, clock and the budget of each mode: ``pin_order_modem.csv`` and ``pin_order_navigation.csv``, with the same tables as reStructuredText. ``clk_sys`` stands 12 um west of the keep-out, where the clock trunk starts.

Supply
------

The supply pins are the TopMetal2 straps of ``VDD`` and ``VSS``: 8 um wide, horizontal, in pairs 20 um apart at a 100 um pitch over the whole die but the keep-out. One more pair, ``VDD`` from y = 2,289.38 um and ``VSS`` from 2,317.38 um, runs over the rows above the trackers, off that pitch and in the other order. The SoC's grid must land on them from TopMetal2 or above, over their whole length. Below them the top's grid runs TopMetal1 stripes 4 um wide in pairs at a 75.6 um pitch, Metal5 stripes over the SRAMs and Metal1 rails. The trackers' supply pins on TopMetal1 are joined from the straps by vias alone.

The specification's IR-drop limit is 3% per rail for the whole chip, and the receiver is allowed 1.5% per level. The two levels drop 0.076% on VDD and 0.082% on VSS together (run 024), so nearly all of the 3% is left to the SoC's grid and bumps. The receiver's analysis fed the straps over their whole length; a SoC whose bumps reach only part of them must repeat it with the real sources.

Clock
-----

``clk_sys`` (122.88 MHz) clocks all but the navigation side of the packet link, and ``clk_nav`` (100 MHz) that side alone. Both run at 25 MHz in scan shift. The SoC's tree balances against the receiver's insertion from the ``clk_sys`` pin to its sinks, given in *Clocking*, section *Clock note*: at the slow corner without derates 2.559 to 2.891 ns, at the fast corner 1.087 to 1.228 ns (run 024). The receiver's Liberty models (``receiver_slow.lib``, ``receiver_typ.lib``, ``receiver_fast.lib``) carry that latency in their arcs.

Resets
------

``rst_sys_n`` and ``rst_nav_n`` are active low and asserted asynchronously. Each is released through a synchronizer in its own domain, and each tracker synchronizes ``rst_sys_n`` again. They may be released in either order, and either may be asserted alone in mid-traffic: *Receiver interface*, section *Resets*, gives what each does. No port accepts a transfer while the logic behind it is in reset. ``fft_ready`` rises by the third ``clk_sys`` edge after ``rst_sys_n`` rises.

Port budgets
------------

The SoC side must meet these budgets, given as the time that the SoC uses of the period outside the receiver, against each port's own clock.

==============  =========  ==================  ==================  =============================
Ports           Clock      ``func``            ``shift``           Outside
==============  =========  ==================  ==================  =============================
``fft_*``       clk_sys    3.7 ns              3.7 ns              input and output
``smp_*``       clk_sys    3.3 ns              3.3 ns              input
``link_*``      clk_nav    5.0 ns              5.0 ns              input and output
``scan_*``      clk_sys    4.069 ns            20.0 ns             input and output
==============  =========  ==================  ==================  =============================

Every input is modelled as driven by an ``sg13g2_buf_4`` and every output as loaded with 20 fF. The constraints in the hand-off (``receiver_func_*.sdc``, ``receiver_shift_*.sdc``) stand alone: the port delays are written out as the timer resolved them against the built clock tree, one file per mode and corner.

Scan
----

The receiver has eight chains. Chain k runs from ``scan_in[k]`` through chain j of ``u_tracker_i`` (k = 2i + j) and a segment of the top's flops to ``scan_out[k]``. Chains 0 and 4 hold 2,610 flops and the others 2,609. ``scan_en`` selects shift and opens every clock gate, and ``test_mode`` must be 1 throughout test, which takes the reset synchronizers' outputs straight from the reset pins. Both must be 0 in function mode. Of the 76 clock-gate connections in the RTL, 72 take ``scan_en`` as their test enable (40 in the tracker, among them the gated registers of ``cell_context``, and 32 in the top), and only four take ``test_mode``: the link FIFOs' rows, the parser's payload, the assembler's result and the search ring. In capture, with ``scan_en`` at 0, the registers behind the other 72 therefore load on their functional enables. Lockup latches join segments clocked from different branches.

SRAMs
-----

The 14 SRAMs are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` from the kit. Their BIST ports are tied off (``A_BIST_EN`` and the other BIST inputs at 0), so no BIST controller is needed and none is connected. ``A_DLY`` is tied to 1, as the datasheet asks, and the bit mask ``A_BM`` to all ones. The SRAMs are not in the scan chains.

Views
-----

==================  ============================================================================
View                Contents
==================  ============================================================================
GDS                 ``receiver.gds``, the top with the trackers' GDS merged, and ``tracker.gds``
Abstracts           ``receiver.lef`` for the SoC floorplan, ``tracker.lef``
Netlists            ``receiver.v`` and ``tracker.v``, the final netlists of both levels
Liberty             the receiver per corner from flat timing, and the tracker per corner
Parasitics          SPEF of the top and of each tracker instance, slow and fast
Constraints         per level, mode and corner
Pin orders          modem and navigation tables
==================  ============================================================================

The views rest on these models:

- The kit has no SRAM view at -40 C, so the SRAM's view at 1.32 V and -55 C stands in at the fast corner, where the cells are timed at -40 C.
- The receiver's Liberty models are of the function mode, with 169 pins, 107 setup checks and 86 clock-to-output arcs, and leave out the exceptions that end at a tracker's reset pin.
- The tracker's SPEF for each instance is the tracker's own extraction, read with ``read_spef -path``; it has no coupling to the top's wires above it.
- The IR drop is the sign-off's static analysis of each level alone, added up over both levels by ``make -f scripts/checks.mk ir-share``.

Not checked
-----------

- The DRC runs no density rules, and nothing inside the kit's SRAM is checked, since the kit gives it as a black box.
- The sign-off's equivalence check leaves 380 compare points of the tracker and 12 of the top to 20,000 random cycles rather than proof (run 024).
- The abstract's open keep-out was checked against the assembled GDS only, not in a SoC tool.

Earlier releases
----------------

Releases 1.0 to 1.2 and 2.0 contain the four faults that release 2.1 mends, and releases 2.1 and 2.2 timing loops that lose weak cells beside strong ones, which release 2.3 mends (*Releases 2.0 to 2.3*). They are not supported. Their figures are in the run records that signed them off (``runs/``): release 1.0 in run 014, 1.1 in run 015, 1.2 in run 016, 2.0 in run 019, 2.1 in run 022 and 2.2 in run 023.
