Tracker floorplan
=================

The tracker is a hardened partition of 1,289.28 by 1,096.20 um. Its two grid SRAMs lie as one face-to-face pair on the south edge, every signal pin is on the north edge, and the logic fills the band between the pins and the SRAMs and the columns beside the pair. The floorplan, the macro and pin placement and the power grid are built by ``flow/floorplan.tcl`` from the settings in ``flow/tracker.tcl``, and ``scripts/check_floorplan.tcl`` holds the placed tracker to the rules below.

.. figure:: tracker_place.png
   :width: 600

   The placed tracker, with the TopMetal1 stripes and the Metal5 straps over the SRAMs, written by ``make picture-tracker`` and reduced to 64 colours.

Outline
-------

The outline follows from the partition utilization target of 53%: the area of standard cells (fill, decap and taps aside) and macros over the core area of the routed tracker. It is sized from the routed areas of run 013, since the first outline, sized from synthesis and the growth measured at placement, left the routed tracker at 51.97%.

=================================================================  ==========================================
Quantity                                                           Value
=================================================================  ==========================================
Standard cells, routed (run 013)                                   424,401 um2
SRAMs, two of 784.48 by 191.34 um                                  300,205 um2
Cells and SRAMs, routed                                            724,606 um2
Largest core at 53%                                                1,367,181 um2
Core width, kept from the first outline less 24 sites              1,269.12 um (2,644 sites)
Core height, the rows that the largest core allows                 1,073.52 um (284 rows)
Core                                                               1,362,426 um2
Die, with 10.08 um and 11.34 um between die and core               1,289.28 by 1,096.20 um, 1,413,309 um2
=================================================================  ==========================================

A core of 285 rows would hold 1,367,223 um2, 42 um2 more than 53% allows, so the core takes 284. The width leaves the SRAM pair (784.48 um) with 484.64 um of rows beside it, which hold the logic that the strip feeds. The routed tracker of run 014 holds 427,188 um2 of standard cells and uses 53.39% of its core. The floorplan check accepts 51% to 56% at placement, where the tracker uses 51.9%, and the utilization check beside the sign-off accepts 53% to 56% on the routed tracker.

The SRAM pair stands 7.68 um west of the core's middle. The TopMetal1 supply stripes come every 18.9 um, and each carries a via stack down to the Metal1 rails at every row, which blocks Metal2 to Metal5 across the stripe's width. With the pair centred, the stripe beside its west edge stood 3 um outside the edge, and the column of routing between stripe and SRAM, through which the logic above reaches the strip, overflowed by 24 tracks at global route. Moved west, the pair's west edge lies on the global router's 7.2 um grid, and the nearest stripes with via stacks stand 14 um and 11 um clear of its edges. Global route then ends 2 tracks over adjusted capacity, at the north-west corner of the upper SRAM.

Grid memories
-------------

The two ``RM_IHPSG13_1P_512x64_c2_bm_bist`` instances are found by their master. They stand on the south edge of the core, 7.68 um west of its middle (section *Outline*), unrotated so that their Metal4 supply bars stay upright. The lower one is mirrored (``MX``) and the upper one is not (``R0``), so both pin rows face the 60 um strip between them, which holds the SRAM output registers and the pin access. Rows are cut 4 um around each SRAM.

============================  ===============  ========================  ============
Instance (by name order)      Orientation      Lower left (um)           Pins face
============================  ===============  ========================  ============
``...g_cell[0]...u_macro``    ``MX``           (244.80, 11.34)           north
``...g_cell[1]...u_macro``    ``R0``           (244.80, 262.68)          south
============================  ===============  ========================  ============

The pair ends 454.02 um above the die's south edge, so the north band of 642 um holds no macro. The check asks for at least 300 um.

Pins
----

All signal pins are on Metal4 on the north edge, 1.92 um apart (four tracks). The chain pins mirror each other about the middle of the edge: bit k of ``res_out`` lies as far from the west edge as bit k of ``res_in`` lies from the east edge. A tracker turned by 180 degrees then has its ``res_in`` bits exactly across the channel from the ``res_out`` bits of the tracker below it.

================  ======================================  ======================================  =====================
Group             Pins, in order                          Place                                   x (um)
================  ======================================  ======================================  =====================
chain output      ``res_out_valid``, ``res_out_tag``,     eastwards from the north-west corner    24.00 to 116.16
                  ``res_out_data``, low bits first
control and scan  ``scan_out``, ``scan_in``,              about the middle, 3.84 um apart         621.60 to 667.68
                  ``scan_en``, ``test_mode``,
                  ``inst_id``, ``rst_sys_n``,
                  ``clk_sys``
chain input       ``res_in_valid``, ``res_in_tag``,       westwards from the north-east corner    1,265.28 to 1,173.12
                  ``res_in_data``, low bits first
================  ======================================  ======================================  =====================

Power grid
----------

=====================  ==========  ==========================================================
Layer                  Width       Use
=====================  ==========  ==========================================================
Metal1                 0.44 um     rails along the rows
Metal5                 4.0 um      straps over the SRAMs, 20 um pitch, across their bars
TopMetal1              3.2 um      upright stripes, VDD and VSS 18.9 um apart, 37.8 um pitch
=====================  ==========  ==========================================================

The TopMetal1 stripes are the tracker's supply pins; the top joins them from TopMetal2 by vias alone. The rails reach the stripes through via stacks, and the SRAM straps connect to the SRAM's Metal4 bars below and to the stripes above. ``VDD!`` and ``VDDARRAY!`` of the SRAMs join ``VDD``, and ``VSS!`` joins ``VSS``. The tracker may take 1.5% of static drop per rail. A vectorless estimate on the placed tracker, with an activity of 0.2 at the inputs, gives 39 mW and a worst drop of 1.67% on VDD, at a cluster of XOR gates to which the estimate gives about 0.1 mW each, while the mean drop is 0.005%. The stripe pitch was halved from 75.6 um for that estimate, which gave 5.75% before. The sign-off's analysis with the workload's activity decides.

Routing and scan
----------------

Signals route on Metal2 to TopMetal1, and Metal1 carries the cells' own pins and the rails. Nothing is drawn on TopMetal2. After the floorplan every flip-flop but the two stages of the reset synchronizer becomes its scan twin (``sg13g2_sdfrbpq_1`` for ``sg13g2_dfrbpq_1``). After a first global placement the scan flops are split at the median of x into two chains, west and east, and each chain snakes through eight columns of its half, so that it starts and ends near the north edge.

Floorplan rules
---------------

==================  ===========================================================================
Rule                Holds when
==================  ===========================================================================
utilization         cells and macros use 51% to 56% of the core at placement
macro_count         there are exactly two SRAMs
macro_orientation   one is ``MX`` and one ``R0``
macro_pair          the ``MX`` one lies below, 60 um apart, with the same x
macro_south         the lower SRAM sits on the core's south edge
north_band          no macro reaches into the 300 um below the north edge
pin_side            every signal pin touches the north edge
pin_order           ``res_out`` in the west third, ``res_in`` in the east third, the rest between
pin_mirror          each ``res_out`` bit mirrors its ``res_in`` bit about the middle
layers              routing ends at TopMetal1, supply pins are on TopMetal1, nothing lies above
scan_chains         two chains run from ``scan_in`` to ``scan_out`` through buffers and pairs of
                    inverters, and hold every scan flop once
==================  ===========================================================================

``make check-floorplan-tracker`` runs the check on the placed tracker. ``make check-floorplan-bad`` runs it on the same database after ``tests/cases/floorplan_bad.tcl`` has turned one SRAM, moved it into the north band, moved ``res_in_valid`` to the south edge, cut a scan link and added a TopMetal2 strap, and passes only if the check fails on each of the broken rules.
