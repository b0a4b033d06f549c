Design review
=============

The plan was reviewed before design work against the requirements alone. Each finding below was shown with a concrete failing case. The fix is carried in *Receiver specification* and *Receiver interface*, and the last column names the test or run that must show that the fix holds. A second review of the plan added R11 to R16.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Ranking by C/N0 measured in place swaps two cells on the same subcarriers every subframe (20 dB and 15 dB pilots read 4.9 dB and 15 dB), and each move discards two grids.
     - Serious
     - Rank by pilot power from each cell's own estimate against the noise floor of the final residual. Exchange only after the order has been wrong by 3 dB at two subframe ends in a row, one pair at a time.
     - Bench run with two nearly equal cells on the same subcarriers (no reorder) and the workload with a sustained 6 dB change (exactly one)
   * - R2
     - The sizing rule could pick one or three tracked cells per tracker, giving four tracked cells or 18 SRAMs.
     - Serious
     - ``TRACKED_CELLS`` stays at 2. A size miss corrects the planned size, never the logic.
     - First synthesis, cell count per level in the run records
   * - R3
     - A reset of one domain alone leaves the other side of a link FIFO with a stale pointer (11 stale words read as configuration).
     - Serious
     - Each reset is synchronized into the other domain and clears both halves of both FIFOs. The link's ready and valid stay low until both domains are out of reset. Packets carry a marker, a length and a trailer.
     - Bench runs with each reset alone in mid-traffic and a transfer in the first cycle after it
   * - R4
     - Bank A did not fit between the keep-out and the central channel (three SRAMs with halos need 694 um against 635).
     - Serious
     - The six buffer SRAMs lie above the keep-out in three face-to-face pairs. The chain registers sit on the column's west side at the channel.
     - The top's floorplan and placement, with the floorplan check
   * - R5
     - An SRAM read straight into the chain output register leaves 0.65 ns for 0.8 ns of selection and 0.5 ns of wire.
     - Serious
     - Every SRAM output is registered beside the macro. Selection takes its own cycle and the latency is 21 cycles.
     - Placed timing at the slow corner, SRAM read paths of both levels
   * - R6
     - Rotated grid SRAMs have horizontal Metal4 supply bars that horizontal Metal5 stripes never cross.
     - Serious
     - The grid SRAMs lie unrotated as one face-to-face pair along the tracker's south edge.
     - The tracker's power grid and sign-off's grid check
   * - R7
     - The clock budget put SRAM pins 0.3 ns early inside a 0.25 ns window, and the flat spread reached 0.85 ns with derates.
     - Serious
     - One window table from the ``clk_sys`` pin for every kind of sink, SRAM pins 0.15 ns ahead of their capture flops, 0.45 ns flat spread nominal.
     - The clock script after the first clock trees
   * - R8
     - A tag with subframe and symbol fields that the modem does not drive leaves them constant, so every pilot is wrong.
     - Serious
     - A 12-bit tag. The top counts symbols, a packet aligns the count, and a symbol that breaks the order is dropped and counted.
     - Bench run with a short symbol
   * - R9
     - Hold on the hop from ``u_tracker_3`` into the top was not budgeted (0.3 ns of clock difference over a 100 um wire).
     - Minor
     - The top's chain registers are clocked in the tracker flop window, and the write-back input carries the same minimum delay as ``res_in``.
     - Flat timing at the fast corner on the five hops
   * - R10
     - The worst-symbol figure measured the FFT source instead of the chain.
     - Minor
     - The workload offers the FFT back to back, and a mask selects the buffered symbols.
     - Workload run figures
   * - R11
     - A grid of regenerated pilots from symbol 0 subtracted in symbol 4 leaves twice the pilot power, because the sequence and the port positions change between symbols.
     - Serious
     - The grid holds channel estimates per antenna, port and pilot without the carrier and timing phase. The pilots are formed from the current symbol's sequence and phase, and PASS_START carries the slot and symbol numbers.
     - Tracking run, subtraction across symbols 0, 4, 7 and 11 with a falling noise floor
   * - R12
     - An alignment packet that takes effect just after a symbol starts labels every later symbol one too early, with no error counted.
     - Serious
     - The FFT symbol counter runs free. ALIGN states the symbol number of a stated counter value, so its arrival time does not matter.
     - Bench run with a late ALIGN packet
   * - R13
     - A system reset alone in mid-packet cuts a measurement packet, and the host's remaining configuration payload is searched for a header.
     - Serious
     - The word counters that find packet boundaries run on ``clk_nav`` and are reset by ``rst_nav_n`` only. The cut input packet is discarded to its end, and the cut output packet is completed with an abort trailer.
     - Bench run with ``rst_sys_n`` alone and a payload word equal to a header
   * - R14
     - After an exchange the weaker cells track a residual that still holds the two strongest cells, and the noise floor jumps.
     - Serious
     - A cell coasts while any stronger position has an invalid grid, and holds its grid, loops and power. The noise floor of such a symbol is not used.
     - Workload run, coasting flags and continuous measurements across the exchange
   * - R15
     - A state read in the cycles after the last pass of a slot returns state before that slot's loop update, which then lands in the next cell.
     - Serious
     - A tracker answers BUSY for a slot until its loop update is written, and the sequencer writes only after it has every word.
     - Cell-move protocol model, bench run with an exchange
   * - R16
     - A navigation side that stalls the link for milliseconds fills the transmit FIFO mid-packet, with no defined outcome.
     - Minor
     - A measurement packet is collected only when the FIFO has room for all of it. Otherwise it is skipped and counted, and the passes go on.
     - Bench run with ``link_tx_ready`` held low

Clock budget
------------

The budget of *Clocking*, section *Budget*, was issued again from the built trees and reviewed against the requirements and that section alone, twice. The first draft was rejected on C1 to C8, the second on C9 to C14, and the section was fixed after each before it was used.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A tracker's pin window plus its inside window reached 2.00 to 2.55 ns, outside a domain window of 2.05 to 2.50 ns, so four trackers that each met their own budget could fail it flat.
     - Serious
     - The windows were narrowed so that pin plus inside lies within the domain window (2.02 to 2.46 ns for tracker flops, 1.94 to 2.20 ns for tracker SRAMs, against 1.94 to 2.48 ns).
     - ``clock-report``, flat, both corners
   * - C2
     - The SRAM pins were left out of the spread: SRAMs at 1.90 ns and flops at 2.50 ns gave 0.60 ns, 0.82 ns with 5% derates, over the limit of 0.8 ns while every window held.
     - Serious
     - One domain window covers every sink, SRAMs included, and is sized so that its width plus 5% of both edges stays under 0.8 ns (0.761 ns slow, 0.374 ns fast).
     - ``clock-report``, flat, both corners
   * - C3
     - The SRAM lead was argued backwards: a lead helps the SRAM's input hold and costs its read-data hold, and nothing bounded an SRAM clocked after the registers that launch its inputs.
     - Serious
     - The lead is now taken against both the registers that launch the SRAM's inputs and those that capture its read data, 0 to 0.30 ns slow and 0 to 0.15 ns fast, with the read-data hold set against the SRAM's clock-to-output of 2.35 ns.
     - ``clock-report``, rows for both leads
   * - C4
     - Port registers of a hop could differ by 0.55 ns in the windows (0.67 ns with derates), past the 0.30 ns that the ports' minimum delays cover.
     - Serious
     - The hop's late capture against early launch, with derates, is bounded directly: 0.30 ns at the fast corner, where hold binds, and 0.45 ns at the slow corner, where the least hop hold was 0.623 ns.
     - ``clock-report``, hop row, and ``flat-timing`` hop hold
   * - C5
     - The windows claimed 0.05 ns of guard on the measured spans, but a 0.45 ns window over a 0.375 ns span left less.
     - Moderate
     - Each window of one kind of sink is the measured span with 0.05 ns (slow) and 0.03 ns (fast) on either side, and the table gives the measured figures beside the windows.
     - *Clocking*, section *Budget*
   * - C6
     - The fast windows did not follow from the slow ones by the stated factor, and the fast spread was wider than the fast flop window, so it never bound.
     - Minor
     - The fast windows are taken from the fast measurements with their own guard, and the fast spread equals the domain window's width.
     - ``clock-report``, fast corner
   * - C7
     - The insertion row (2.60 ns) lay above every sink window and could never bind.
     - Minor
     - The insertion is the domain window's upper edge.
     - ``clock-report``
   * - C8
     - The cost of the first plan's windows counted 0.7 ns of delay twice, in the trunk and in each tracker's root.
     - Minor
     - The text gives about 0.7 ns once, ahead of the tracker taps.
     - *Clocking*, section *Budget*
   * - C9
     - The check judged sink windows only, and the windows allow a fast hop of 0.327 ns (1.08 x 1.05 - 0.85 x 0.95) against the 0.30 ns that the ports' minimum delays cover, so a hop could fail flat while the report passed.
     - Serious
     - ``clock-report`` measures every hop's late capture against early launch over all pairs of its port registers and fails it against the hop row, and the section says that hops and leads are measured, not derived from the windows.
     - ``clock-report``, hop row, both corners
   * - C10
     - The windows allow an SRAM lead of -0.16 to 0.48 ns at the top, outside the lead row.
     - Moderate
     - The lead rows are measured for each SRAM against the registers that launch its inputs and those that capture its read data.
     - ``clock-report``, both lead rows
   * - C11
     - The lead is given without derates, which take up to 0.23 ns (slow) and 0.10 ns (fast) from it, so the claim that the SRAM inputs' hold never rests on the repair margin did not hold.
     - Moderate
     - The claim is withdrawn. The read path's setup is judged by the sign-off's timing with derates, and the SRAM inputs' hold is repaired with the flow's margin like any path.
     - Sign-off ``slack`` at both corners
   * - C12
     - Four window edges kept less than the stated guard of 0.05 ns (slow) or 0.03 ns (fast) from the measured spans.
     - Minor
     - The tracker pin, flop and SRAM windows were widened to 0.95 to 1.11, 0.44 to 0.58 (fast) and 0.98 to 1.10 ns, and the domain windows to 1.93 to 2.48 ns and 0.79 to 1.09 ns (0.771 ns and 0.394 ns of skew with derates).
     - ``clock-report``
   * - C13
     - The slow hop row (0.45 ns) exceeds the 0.30 ns that the ports' minimum delays cover, so the tracker's own sign-off does not cover slow hops.
     - Minor
     - Stated in the section: the slow hops rest on flat timing, where the least was 0.623 ns. The minimum delays are not changed, since the tracker's views are shared by all four instances and hold binds at the fast corner.
     - ``flat-timing``, hop rows at the slow corner
   * - C14
     - Only chain hops had a hold budget, while the text claimed no channel needs hold buffers.
     - Moderate
     - The section states that the chain and the scan chains are the only registered crossings between the partitions and the top, since configuration and measurements travel as control words on the chain. The scan inputs carry the same minimum delay as ``res_in``.
     - ``flat-timing`` in shift mode, sign-off ``crossings``

The windows were then taken again, by the same rules, from the trees of run 014, which the receiver's new floorplan moved 0.2 to 0.3 ns later than those of run 013. The guard is 0.04 ns (slow) and 0.025 ns (fast), smaller than in C12, so that the domain window's width plus the derates stays under 0.8 ns (0.790 ns slow, 0.362 ns fast); the section states the guard it gives.
