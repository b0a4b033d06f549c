Clock tree and repair of the tracker
====================================

The placed tracker (flow of 99b9eb1) got its ``clk_sys`` tree, then repair of setup and hold at the slow and fast corners together, with the port budgets read again after the tree. Placement now puts a buffer on every switching port, as the sign-off asks, which took its setup slack from +0.61 to +0.26 ns. The tree's leaves drive 8 pins at most, the library's fanout limit. The scan shift runs on the same tree.

Without a bound the tree builder spent 0.62 ns of skew on the SRAM reads. A bound of 0.25 ns, of which 0.15 ns may be skew on purpose, keeps the SRAMs ahead of their capture flops by about the planned 0.15 ns. On the placement before the port buffers, at the slow corner:

=================================  ===============  ===============================
Figure                             No skew bound    0.25 ns, 0.15 ns on purpose
=================================  ===============  ===============================
Flops, min to max                  1.202 to 1.296   1.032 to 1.138
SRAM clock pins                    0.676            0.965
Lead over the capture flops        0.59             0.16
=================================  ===============  ===============================

The first routed tracker passed the flow's own timing by 0.105 ns and failed the sign-off's by 0.177 ns, on a path from ``u_canceller.phase_1`` through two weak gates that drive 160 um and 320 um of wire across the upper SRAM:

::

    fail setup/func/slow_1p08V_125C: -0.17707 ns (at least 0), u_canceller.phase_1[2]$_DFF_P_/Q to
         u_correlator.x_imaginary[14]$_DFFE_PP_/D; 3 of 5334 endpoints miss, by 0.2502 ns in all

The sign-off reads the extraction rules' capacitance 12% higher at the slow corner and 12% lower at the fast one, which the flow did not. The flow now scales its wire estimates and its extraction alike, and the same database then read -0.265 ns, within 0.09 ns of the sign-off. Repair at global routing keeps 0.3 ns of setup in hand, since the detailed routes read about 0.25 ns later than the global ones on these paths. Hold is repaired to 0.1 ns at both corners, which the SRAM inputs need.

Insertion from the ``clk_sys`` pin after the tree, without derates, on the flow's estimates:

======  =======================  =====  =====  =====  =====
Corner  Sinks                    Count  Min    Mean   Max
======  =======================  =====  =====  =====  =====
slow    flops                    2,579  1.424  1.468  1.506
slow    flops after the SRAMs    128    1.479  1.494  1.506
slow    SRAM clock pins          2      1.263  1.263  1.263
fast    flops                    2,579  0.565  0.593  0.628
fast    flops after the SRAMs    128    0.607  0.612  0.618
fast    SRAM clock pins          2      0.503  0.503  0.503
======  =======================  =====  =====  =====  =====

The tree has 447 buffers. On the routed tracker with extracted wires the flops lie at 1.355 to 1.536 ns (mean 1.430) at the slow corner and the SRAMs at 1.284 ns, 0.23 ns before their capture flops; at the fast corner 0.486 against 0.593 ns, 0.11 ns before. The sign-off gives a mean latency of 1.418 ns and a skew of 0.181 ns.

==================================  ================  ================
Figure, slow corner unless named    Before            After
==================================  ================  ================
Setup slack, flow at route          +0.105 ns         +0.587 ns
Setup slack, sign-off               -0.177 ns         +0.721 ns
Hold slack, sign-off, fast corner   +0.083 ns         +0.067 ns
Hold buffers, share of cell area    0.55%             0.62%
==================================  ================  ================

The res_in paths hold their -0.3 ns minimum input delay at both corners, the worst with 0.068 ns of slack at the fast corner after routing. The SRAMs lead their capture flops by more than the 0.15 ns that *Clocking* plans at the slow corner, and by less at the fast one; the tree was not delayed to reach the windows, so the lead and the insertion stand as measured.
