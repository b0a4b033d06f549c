Receiver verification
=====================

The top-level testbench ``receiver_tb`` checks the receiver at its ports against *Receiver interface* and *Receiver specification*. It was written from those documents alone. The same runs also test the tracker where it stands, as ``dut.u_tracker_0``, since every run has a cell in position 0 or 4 on symbols with pilots.

Bench structure
---------------

The bench drives the FFT stream, the sample stream and both sides of the packet link, and it compares what comes back with a reference that it computes itself.

Signal generator
  Each transmitting cell has a cell ID, a level, a flat channel per receive antenna and antenna port, a carrier phase that advances with its Doppler from symbol to symbol, and a timing slope across the subcarriers that may drift at a timing rate. Symbols 0 and 4 of each slot carry the cell-specific reference signals of ports 0 and 1, built from the Gold sequence with the stated c_init, m' = m + 10 and v_shift. All other resource elements of a cell carry noise at an eighth of its pilot amplitude, a sixty-fourth for the strong cell of the backpressure run, and every element gets thermal noise. A level can step up and down at a given symbol.

Chain reference
  The reference follows the buffer passes, the four trackers and the sequencer as the two documents give them. It advances the NCOs by the symbol counter difference, despreads, predicts and subtracts with the stated rounding, builds and updates the grids, runs the loop filter and the pilot power, and applies coasting, the noise floor of the final residual, the reorder rule and the exchange of two positions. It gives the expected MEAS packet of every enabled position at the end of every subframe.

Link checks
  Every word that the receiver sends is framed and checked for its marker, type, length, sequence number and trailer. No packet may have a gap while ``link_tx_ready`` is high, and only a packet cut by ``rst_sys_n`` may carry the abort flag. MEAS packets are matched to the reference by symbol counter and position, STATUS packets to the bench's own counts, and SEARCH_RESULT to a search reference.

Search reference
  The bench computes the cell search with the specification's arithmetic, from eight-bit samples and the sign replicas of the three primary sequences, through the metric and the threshold, to the 62-bin transform with its rounded twiddles and all 336 secondary hypotheses. It checks itself on the stored sample stream against the expected-result file that comes with the stream, and then gives the result for the stream that the receiver is sent.

Port rules
  ``fft_ready`` is low during reset, takes a word by the fourth ``clk_sys`` edge after ``rst_sys_n`` rises, is low only before the first word of a symbol that would be buffered, never stays low for more than 9,880 cycles (two symbols of passes and an exchange) while a word is offered, and never follows ``fft_valid`` within a cycle. A run whose FFT stream is stuck ends there. ``link_rx_ready`` and ``link_tx_valid`` are low while ``rst_nav_n`` is asserted. While ``rst_sys_n`` is asserted, ``link_rx_ready`` is low at every ``clk_nav`` edge, and ``link_tx_valid`` is high only for the word that was on offer when the reset asserted, held until it is taken, and for the completion of the packet that the reset cut.

Drive timing
  Every input of the receiver changes on the falling edge of its clock, and every output is sampled on the rising edge. A process that waits for an edge and then changes an input in the same time step can race the register that samples it, and an optimised two-state build resolved that race the other way round for ``link_rx_data``. A netlist whose clock passes through buffers without delay would race in the same way. The resets fall 1 ns after time 0, so that every asynchronous reset sees an edge.

Exact and loose checks
----------------------

Packet fields, counts, sequence numbers, status words, symbol counters and numbers, positions, cell IDs, flags, the symbol spacing and the search result are compared exactly. So are the five measurement values of every MEAS packet, since *Receiver interface*, section *Further tracker rules*, fixes the rounding of the pseudo-angle and of the rotation table, the first advance after CONFIG and the passes that update pilot power. The reference computes the pseudo-angle with 128-bit integers, so that the timing error, a pseudo-angle of a product of two sums, is exact too. The only loose checks are those against the transmitted cell in the tracking run, described below the test plan.

Readings of the documents
-------------------------

Where the documents allow more than one reading, the bench takes the following, and a run fails when the design takes another.

* The runs enable positions from 0 upwards, so that a disabled position never lies below an enabled one.
* The FFT symbol counter that STATUS reports is the number of symbol starts since reset, the value that the next symbol will carry.
* A STATUS request is answered with the state at the time of the answer. The enabled positions are compared only when no CELL packet is waiting for its pass.
* A MEAS packet reports the state after the symbol named in its first word. At the end of a subframe with an exchange, the bench accepts the two positions reported before or after the exchange, although the interface fixes before.
* Whether the discarded rest of a packet cut by ``rst_sys_n`` counts as malformed is left open, and the bench accepts either count.
* The bench waits up to 300,000 cycles after the window for the search's result, which comes about 218,000 cycles after the secondary symbol.

Test plan
---------

Findings R1 to R16 are those of *Design review*, and cases M1 to M5 and B1 to B4 those of *Protocol models*, section *Test cases from the counterexamples*. Cases M1 and B1 concern ports inside the receiver and are covered only through the exact MEAS values that depend on them.

.. list-table::
   :header-rows: 1
   :widths: 12 50 24 14

   * - Run
     - What it shows
     - Rules and findings
     - Figures
   * - workload
     - Eight cells on all 14 symbols with the FFT offered back to back. One cell rises by 6 dB and stays, giving exactly one exchange. Every MEAS packet of every position is checked, the steady spacing of buffered symbols is 4,840 cycles and the spacing after the exchange stays within 4,840 + 200.
     - *Passes*, *Reordering*, *Coasting and grids*, *Measurement reports*, R1, R10, R14, R15, M4, M5, B2
     - symbol_cycles, worst_symbol_cycles
   * - reset_sys
     - After an exchange, a dropped symbol and a malformed packet, a MEAS packet is stalled after its header through the next subframe end, so that later packets are skipped, and a CELL packet is cut after its first word. ``rst_sys_n`` then comes alone while the FFT streams. The cut MEAS packet is completed with zeros and the abort flag, the rest of the CELL packet is discarded though a word of it is a STATUS header, sequence numbers go on, the configuration and every system count return to their reset values, the malformed count is kept, and an FFT word and a link word offered in the first cycle after the reset are taken.
     - *Resets*, *Resets and the link*, R3, R13
     - none
   * - reset_nav
     - ``rst_nav_n`` alone in the same traffic, after the same counts have been raised. The next packet has sequence number 0, the malformed count is cleared, the dropped and reorder counts, the configuration and the tracking are kept, the skipped count grows by no more than the packets that were lost, and a STATUS request offered in the first cycle after the reset is answered.
     - *Resets*, *Resets and the link*, R3
     - none
   * - hysteresis
     - Two cells 0.5 dB apart on the same subcarriers never exchange, and a 6 dB rise that puts a pair out of order at one subframe end only causes no exchange.
     - *Reordering*, R1
     - none
   * - broken
     - A short buffered symbol and two symbols broken by a word out of order, one buffered and one not, are dropped and counted and leave the receiver unaligned. ALIGN packets sent after the stated symbol has started align it again. The FFT is offered with gaps, ``fft_ready`` is probed against ``fft_valid``, and one buffered symbol has a gap of 3,000 cycles.
     - *FFT stream*, R8, R12, B3, B4
     - none
   * - backpressure
     - Random gaps on both link directions, then ``link_tx_ready`` held low for three subframes. MEAS packets are skipped whole and counted, and the others arrive complete. A burst of twelve STATUS requests sent while the transmit side is held fills the receive FIFO, so that ``link_rx_ready`` falls, and all twelve are answered once the link moves again. The cell in position 0 is 18.5 dB above the bench's reference level of 2,000, so that its estimates have a magnitude of about 16,800 and the squares in its pilot power pass 2^27.
     - *Link timing*, *Measurement reports*, *Loops and measurements*, R16
     - none
   * - malformed
     - A bad marker, unknown types, wrong lengths, abort flags and values out of range are counted and not applied, and a valid CELL packet whose payload carries the marker is applied.
     - *Packets into the receiver*
     - none
   * - search
     - The cell search finds cell 302 with exact fields, after a SEARCH packet that restarts a search whose window held a stronger copy of the primary symbol. The ALIGN in effect is sent again during that search, so the restart follows a configuration packet whose last payload word has bit 0 clear, and a receiver that took the start flag from any packet but the SEARCH itself would stop the search and send no result. The stream is the stored one with I and Q swapped, j conj(x), which turns the primary symbol of cell 301 into that of sector 2, since the sequences of sectors 1 and 2 are conjugates, and turns its correlation by a quarter cycle, so that the peak metric comes from Re C - Im C. The secondary symbols of group 100 in sector 2 are added where the stored ones lie, with the same cyclic prefix and level. The window starts 1,200 samples into the stream, so that the peak lies at sample 34 and the secondary symbol is captured before the window ends. Meanwhile a cell with a Doppler offset and a drifting timing slope is followed for 19 subframes. It converges, moves once when a stronger cell takes its position, and its measurements stay continuous across the move. The stronger cell, 498, is tracked in position 0 through slots 18 and 19 twice, where c_init reaches 2^27. MEAS packets share the link with the search result.
     - *Cell search*, *Loops and measurements*, *Where requests meet*, R11, R14, M3
     - tracking_frequency_error
   * - requests
     - A CELL packet for a slot-1 position during the passes of the symbol before, two CELL packets for one position, a position stopped and a mask change, each taking effect at the pass or symbol start that the documents give. The CELL packet for position 4 states a carrier frequency a tenth of a cycle per symbol away from the cell's, so that its first loop updates find A and B_low turned by more than a quarter cycle, with negative real parts. Cells 490 and 499 in positions 4 and 5 run through slots 18 and 19, where c_init reaches 2^27.
     - *Where requests meet*, *Control words and passes*, *Loops and measurements*, *Pilots and cancellation*, M2
     - none
   * - status_collision
     - Three positions on the default mask with the FFT offered back to back. In each subframe a STATUS request is sent a few cycles later than in the one before, around the cycle in which the readout starts the subframe's MEAS report. Every request is answered by exactly one STATUS packet with the expected contents, every MEAS packet due arrives whole with its own header, and no packet carries a set bit that the tables do not name.
     - *Packets from the receiver*, *Where requests meet*
     - none
   * - cell_late
     - Mask 0x0180, so a subframe buffers symbols 7 and 8, both offered at full rate, with eight cells. A CELL packet for position 2 alternates two cells, its last word taken at offsets around the end of symbol 7's first pass. The report of symbol 8 shows the new cell with an invalid grid at every offset.
     - *Packets into the receiver*, *Where requests meet*
     - none
   * - counter_wrap
     - 65,496 one-word symbol starts, then an ALIGN with C = 65,496 and 82 symbols across the wrap of the FFT symbol counter, then an ALIGN whose C lies across the wrap from the counter (C = 65,510 with the counter at 56). Every symbol number, and so every MEAS packet due, follows the count of symbols since the stated one.
     - *Symbol counter and alignment*
     - none
   * - timing_delay
     - One cell with a delay of 100 ns (timing slope 0.0015 cycle per subcarrier) configured with timing slope 0. From the 15th subframe on the reported slope stays within 50,000 of the cell's own (release 2.3 gives 451 at most). The sign-off's bench takes at most 12 runs, so this run is made by ``make release2-timing-delay``, in CI, and the search run bounds the slope error of its followed cell from the 14th subframe on.
     - *Loops and measurements*
     - none
   * - weak_beside_strong
     - Cell 289 of pilot amplitude 400 at position 0 and cell 163 of 9,566 to 13,512 at position 1, both on pilot subcarriers 1 mod 6, with noise of 20 on every RE and no data, each configured with its true frequency and slope of 0. The exchange at the end of subframe 1 moves cell 289 to position 1. From subframe 5 on it must stay there with a pilot power within a factor of two of 125,000 and a timing slope within 2^20 (16 ns) of 0 (release 2.3 gives 124,668 to 137,451 and 72,098). It runs with timing_delay in ``make release2-timing-delay``.
     - *Loops and measurements*
     - none
   * - weak_delay_beside_strong
     - Cell 469 of pilot amplitude 9,818 to 11,662 at position 0 and cell 301 of 150 at position 1, 100 ns early (timing slope -0.0015 cycle per subcarrier), both on the same pilot subcarriers with noise of 20 on every RE and no data, each configured with frequency and slope 0; 18 subframes. Over the run cell 301 stays at position 1 and its pilot power never falls below half of 800 x 150^2 / 1,024 = 17,578. From subframe 15 on its power lies within 0.7 to 1.4 times 17,578 and its slope within 2^19 of -6,442,451 (release 2.3 gives 18,089 to 18,974, 220,254, and a least power of 9,898). It fails on the loop of 2.2.
     - *Loops and measurements*
     - none
   * - weak_held_beside_strong
     - Cell 360 of pilot amplitude 12,468 to 15,514 at position 0 and cell 318 of 150 at position 1, neither with a delay, on the same pilot subcarriers, as above; 12 subframes. From subframe 4 on cell 318 stays at position 1 with a pilot power within 0.8 to 1.25 times 17,578, a slope within 2^19 of 0 and a noise floor under 34,000 (release 2.3 gives 17,138 to 17,744, 60,124 and 7,740; the loop of 2.2 gives 273,014). It fails on the loop of 2.2.
     - *Loops and measurements*
     - none
   * - search_stop
     - A SEARCH packet with [0] set starts a search on noise, and one with [0] clear stops it 300 samples into its window. The stored stream then follows from line 1,200, which puts the primary symbol of cell 301 at sample 34, so a search started at the stop would send its result within 9,727 samples (the last correlation) and 300,000 ``clk_sys`` cycles. No SEARCH_RESULT may come in that time. A SEARCH packet with [0] set then starts a search on the same stream, which must send one SEARCH_RESULT with the fields of the search reference. The packet before it had [0] clear, so a receiver that took the start flag from an earlier packet starts a search at the stop and none at the new start. No cell is tracked and the FFT does not stream. The run takes about 1.78 million ``clk_sys`` cycles, and since the sign-off's bench takes at most 12 runs, it is made by ``make release2-search-stop``, in CI.
     - *Cell search*, *Packets into the receiver*
     - none

The search run also follows cell 77, which is configured with a carrier frequency of 0 against its true 4 x 10^7 (0.0093 cycle per symbol, 130 Hz) and with a timing slope 10^6 above its true one, which drifts by 3,000 per symbol. From its fifth subframe on, the reported values are compared with the transmitted ones. The grid absorbs the carrier phase that the cell had when its grid was built, so the phase error settles at a constant, and the bench bounds its spread rather than its value. The timing loop removes the slope's offset within about 14 subframes, and the carrier phase moves with it, so the bench bounds the spreads over the run and the slope error itself from the 14th subframe on. The bounds come from the loop formulas of *Receiver specification*, section *Loops and measurements*, run on this signal by the chain reference, which gives a frequency error of up to 1.09 x 10^7, a phase spread of 8.7 x 10^7, a slope spread of 1.5 x 10^5 and a slope error of up to 70,574 from the 14th subframe. The bench allows about twice that.

=====================  ==============  ===============================================================
Quantity               Bound           Meaning
=====================  ==============  ===============================================================
Frequency error        2^24            55 Hz at 14 symbols per millisecond, against 130 Hz at the start
Spread of phase error  175,000,000     0.041 cycle
Spread of slope error  310,000         About 100 symbols of the 3,000 per symbol drift
Slope error, settled   2^17            From the 14th subframe on, 2 ns of delay
=====================  ==============  ===============================================================

Checks seen to fail
-------------------

Each of these changes was made to a copy of the design outside the repository, and every run was repeated on it. Each change fails the runs listed, and every run passes on the design as it is.

=====================================================================  ================================================
Change                                                                 Runs that fail
=====================================================================  ================================================
A pass of 2,422 cycles instead of 2,420                                workload
Frequency gain e / 16 instead of e / 32                                all nine
Grid step (z - h) / 4 instead of / 8, real part                        all nine
Sequence number stepping by 2                                          all nine
Reorder threshold of once instead of twice the power                   workload, hysteresis
ALIGN symbol number 140 accepted                                       malformed
No coast flags                                                         all but malformed
Sequence number not cleared by ``rst_nav_n``                           reset_nav
Pilot power divided by 512 instead of 1,024                            all nine
Skipped count not incremented                                          backpressure
Dropped count stepping by 2                                            broken
Despread real part rounded up by one unit                              all but malformed
Skipped count not cleared by ``rst_sys_n``                             reset_sys
Reorder count not cleared by ``rst_sys_n``                             reset_sys
=====================================================================  ================================================

Release number and capacity
---------------------------

Release 1.1 adds the release number to STATUS word 4 (*Receiver interface*, section *Packets from the receiver*). Its bench, patched by ``eco/tb.patch``, takes the expected number from ``RELEASE_MAJOR`` and ``RELEASE_MINOR`` in ``receiver_tb_pkg`` and checks it against bits [31:16] of word 4 in the link monitor, with bits [15:8] against 0. Every STATUS reply of every run is therefore checked, the burst of the backpressure run and the replies that follow ``rst_sys_n`` in reset_sys and ``rst_nav_n`` in reset_nav among them, and a run that receives no reply fails. The nine runs receive 33 replies. The reference model gives the same field, and its packet test compares the model's release number with the bench package's.

``make eco-bench-bad`` runs this bench on the RTL of release 1.0, whose word 4 has 0 above the enabled positions, in the run reset_nav alone. The target passes only when the sign-off's design check passes and the run fails with ``STATUS release 0.0, expected 1.1`` and with nothing else. It fails when the bench of release 1.0 is put in place of the patched one, since that run passes. With the patches of release 1.1 on the sources of release 1.0 the run failed on each of its three replies, the one after ``rst_nav_n`` included, and the target took 25 s. A copy of the RTL of release 1.1 with minor number 3 and bits [15:8] at 0x40, made outside the repository, failed both checks in every reply of the same run.

``make ci-function-eco`` runs the sign-off's function checks on the patched tree of 1.1. In a run of these checks on the design of ``eco/receiver.json`` with these patches, the coverage check covered 99.0% of the lines (1,873 of 1,892) and 98.0% of the branches (824 of 841), and the mutants check caught 30 of 30 in the draw over all modules and 17 of 20 in control logic. These are the figures of release 1.0, and the three survivors are the receiver-level survivors listed under *Mutants* below. No mutant was drawn in the release number, whose bits come from tie cells, so its checks rest on the bad inputs above. The run took 942 s, nearly all of it in the mutants check. The nine runs took 45 s in all on a lightly loaded machine, against 46 s for release 1.0 in the run named under *Mutants*, and up to 64 s while other jobs shared the machine.

Release 1.2 adds the tracking capacity to bits [15:8] and raises the minor number to 2. Its bench, patched by ``eco/metal/tb.patch`` on top of 1.1's, takes the capacity from ``TRACKED_CELLS`` and ``TRACKERS`` in ``receiver_tb_pkg``, typed from the specification (2 and 4), and checks bits [31:8] of word 4 in every STATUS reply that arrives whole, with one message for the release number and another for the capacity. A reply that ``rst_sys_n`` cuts is completed with zeros and the abort flag, so its word 4 is not checked. The reference model gives both fields, and its test compares its four constants with the bench package's. The model's decoder accepts any capacity that fills the eight positions, while the bench accepts only 2 by 4.

``make metal-bench-bad`` runs the bench of 1.2 on the RTL of 1.1 in the run reset_nav alone. It passes only when the design check passes and the run fails with ``STATUS release 1.1, expected 1.2`` and ``STATUS capacity 0 cells by 0 trackers, expected 2 by 4`` in every reply and with nothing else, and it fails on the RTL of 1.2, where the run passes, and on that of 1.0, where the release reads 0.0. Since the bench prints its first 60 failures only, a run of more than 30 replies would fail the target.

``make ci-function-metal`` runs the sign-off's function checks on the tree of 1.2, and CI runs it in place of those of 1.1, which ``make signoff`` still runs. In the sign-off of ``receiver_metal`` in run 016, on the design of ``eco/metal/receiver.json``, the coverage check covered 99.0% of the lines (1,873 of 1,892) and 98.0% of the branches (824 of 841), and the mutants check caught 30 of 30 over all modules and 17 of 20 in control logic, with the three survivors of release 1.0 listed under *Mutants* below. No mutant was drawn in the release number or the capacity, which are constants, so their checks rest on the bad inputs above. The bench's runs took 107 s there, while the other two receivers' sign-offs and two antenna decks shared the machine.

Mutants
-------

The sign-off draws mutants at two levels: in the tracker where it stands, as ``dut.u_tracker_0``, and in every module of the receiver. Each is one bit of an operator, condition, constant or register inverted or stuck, or a lost reset, and it is caught when a run fails or hangs. The draw is seeded, so a run draws the same mutants as long as the RTL is unchanged.

=========  ========  ========  ========  ==========
Level      Draw      Caught    Bar       Survivors
=========  ========  ========  ========  ==========
tracker    all       26 of 30  26 of 30  4
tracker    control   15 of 20  14 of 20  5
receiver   all       30 of 30  26 of 30  0
receiver   control   17 of 20  14 of 20  3
=========  ========  ========  ========  ==========

The counts are those of the sign-off's check ``lock,design,bench,mutants``, run at commit 4be0a68 for the tracker and at 9854264 for the receiver. Both runs drew the same mutants as run 013 and gave each the same verdict. The nine bench runs took 48 s at the tracker level and 46 s at the receiver level in those runs (56 s and 44 s in run 013), which is above the 40 s beyond which the sign-off notes that gate-level simulation and mutants grow slow. The mutants check itself took 603 s at the tracker level and 774 s at the receiver level.

The tracker level caught 23 and 15 before the strong cell of the backpressure run, the misstated carrier frequency of the requests run and the cell IDs that take c_init to 2^27 in slots 18 and 19 were added. These catch a stuck bit in the squares of the pilot power, one in the upper limb of B_low in the timing error's product, and one in the jump of the Gold sequence's second register.

The receiver level caught 29 and 17 before the search run's stream was moved to sector 2, which catches an inverted selection in the difference half of sector 2's primary correlation.

No run was added for the twelve survivors below, because none of them can change a port of the receiver. The tracker-level reasons rest on what the top sends to its trackers, as *Receiver interface* gives it, so most of those survivors would show at the tracker's own ports under traffic that the top never sends. The design is not changed to remove them.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level, draw
     - Mutant
     - Why no port shows it
   * - tracker, all
     - ``pseudo_angle.sv`` line 57: the phase divider keeps running after its last step
     - The angle is loaded once, 33 steps after the divider's start at step 9 of the loop filter's run, and the update takes it at step 52, where the filter's gated clock stops. A divider left running still has about 20 of its 32 steps to go at that point, and the next run gives it only 8 more before its start at step 9 reloads it, so the angle is never loaded a second time.
   * - tracker, all
     - ``sync_cell.sv`` line 12: first flop of the tracker's reset synchronizer stuck at 1
     - The tracker leaves reset one ``clk_sys`` edge earlier than the other trackers, which is still one edge after the top, and the top sends no chain traffic until 16 cycles after its release (*Receiver interface*, section *Resets*), so the tracker takes no word in the extra cycle. A release that comes earlier is allowed at every port, so the accesses in the first cycle after each reset cannot show it either.
   * - tracker, all
     - ``carrier_nco.sv`` line 50: the advance count loses its reset
     - The count shifts down to 0 within eight edges, and only a ``rst_sys_n`` pulse shorter than six cycles leaves part of an advance after the release. That part is added to the carrier phase of slot 0, whose cell the reset has disabled. A position is enabled again only by CONFIG index 0, which clears the phase, and the top reads enabled positions only.
   * - tracker, all
     - ``cell_context.sv`` line 272: BUSY in the cycle after a PASS_START without the cell's enable
     - It changes only the answer to a read of a disabled cell's slot. The top reads the words of enabled positions only (*Receiver interface*, section *Measurement reports*), and a tracker's enable follows the CONFIG words, which reach it ahead of any read.
   * - tracker, control
     - ``chain_port.sv`` line 144: ``res_out_valid`` loses its reset
     - It is loaded from the internal stage, which the reset clears, so it differs only from the fall of ``rst_sys_n`` to the next edge. The next tracker's input register and the top's write-back, which read it, are held by the same reset in that time.
   * - tracker, control
     - ``pilot_generator.sv`` line 93: the antenna start loses its reset
     - It is loaded from the lead stream, which the reset clears, so it differs only until the next edge. It is used only with a group start, whose register the reset holds at 0.
   * - tracker, control
     - ``chain_port.sv`` line 189: the lead stream's valid loses its reset
     - A ``rst_sys_n`` in a pass with pilots leaves the lead stream running from group 0 for 2,400 cycles after the tracker's release. The same reset disables every cell, so the stream changes no RE and starts no loop update. A PASS_START would restart the stream, but none can come sooner: after the reset the receiver is unaligned, an ALIGN packet must cross the link, and the first buffered symbol then takes 2,400 words.
   * - tracker, control
     - ``canceller.sv`` line 282: the first half of a grid word always taken as held
     - A grid word is also written when the group's last stored first half came before an earlier second half. That needs a pass in which a second pilot is stored without its group's first pilot. The top sends every pass whole and in order, so every pass stores the first pilot of each group before its second, and the first pilot of group 0 comes first after a reset.
   * - tracker, control
     - ``canceller.sv`` line 267: the stored flag of an update loaded when its enable is low
     - The flag copies the pass's coast flag, which is constant within a pass, and pilots are at least three cycles apart. The value loaded in the cycle before the enable is therefore the same, and the flag is read only in the cycle after.
   * - receiver, control
     - ``position_readout.sv`` line 271: bit 0 of the wait for transmit room cleared while no packet waits
     - The wait counts only while the current position's packet is ready and finds no room, and it is cleared when that packet is sent or skipped. Before the packet is ready the wait is already 0. While the packet is sent the wait is not read, and it is cleared at the end.
   * - receiver, control
     - ``position_readout.sv`` line 147: every answer taken during an exchange's reads, whatever its position
     - Only the two positions of the exchange are read in an exchange. A report's reads are all answered before its packets are sent, and the exchange starts after the report, so no other answer can arrive.
   * - receiver, control
     - ``sequencer.sv`` line 203: the noise floor copied in every cycle instead of when the write-back gives it
     - The write-back's floor changes only at the end of a second pass, as it is given. The copy therefore differs only during the second pass of a symbol whose floor is used, and only when the symbol before it was not used. No pass starts while a report is open. A report whose last symbol has pilots waits for that symbol's floor, and any other report reads its positions only after the pass, so its floor word leaves after the floor is given.

A copy of the bench that hashes every output in every cycle, the data words included, was run at both levels on the mutated design of run 013, once without a mutant and once with each survivor. In all nine runs no output differed in any cycle. A caught mutant of each level changed the hashes in the same copy. The copy is not kept in the repository, and it covers only the traffic of the nine runs.

Two of the reasons are narrow. The floor word of a report that opens during a second pass leaves only a few cycles after the floor is given, so a longer chain or a faster readout would let the third receiver-level survivor show. The tracker-level survivors rest on the top's traffic alone, so a tracker reused under another top needs a bench of its own ports.

Mutants of release 2.3
~~~~~~~~~~~~~~~~~~~~~~

The sign-offs of run 024, and again those of run 025 with the search run of 2.3's bench as it is now, drew the mutants on the tree of 2.3 with its twelve runs. The tracker caught 27 of 30 over all modules and 16 of 20 in control logic, and the receiver 28 of 30 and 17 of 20, all above the bars. The twelve survivors are those of release 2.2 below, and the tracker's control survivors 101 and 113 of 2.2 are drawn as 100 and 112 in 2.3, at the same lines. No survivor lies in the logic that 2.3 changed.

Two one-line faults at the register of the link parser's search start flag, outside the sign-off's draws, passed every test of run 024. One loads the flag in every cycle of the configuration clock but the SEARCH packet's own apply cycle, so that the search's valid pulse sees bit 0 of the configuration packet before it. The other loads it a cycle late, so that the pulse sees the flag of the SEARCH packet before it. The search run's restart followed a SEARCH packet with [0] set, and no run sent [0] clear. The search run now repeats the ALIGN in effect before its restart, which catches the first, and ``search_stop`` catches both (``make release2-search-bad``, with the faults in ``tests/cases/checks/search_start_bad.patch`` and ``search_flag_late_bad.patch``).

Mutants of release 2.2
~~~~~~~~~~~~~~~~~~~~~~

The sign-offs of run 023 drew the mutants on the tree of 2.2 with its twelve runs. The tracker caught 27 of 30 over all modules and 16 of 20 in control logic, and the receiver 28 of 30 and 17 of 20, all above the bars. The twelve survivors are those of release 2.1 (run 022) at the numbers and line numbers of 2.2, since the new logic of 2.2 moves the draw's numbering. Eleven of them are survivors of 2.0 below, and their reasons hold as written there. The reason of the one that 2.1 added was found by reading the RTL of 2.1, and no run was made to confirm it.

==========  ==================  ==============================================================================
Number      Level, draw         Survivor of 2.0, or the reason
==========  ==================  ==============================================================================
0           tracker, all        Added in 2.1. ``pseudo_angle.sv`` line 53: the grid ramp's divider signals its
                                finish in the cycle after a start too, so its angle register first takes the
                                quotient of the run before. The real finish loads it again at step 41,
                                before the update reads it at step 52.
8           tracker, all        8
26          tracker, all        5 (the phase divider keeps running after its last step)
90          tracker, control    90
91          tracker, control    91
101         tracker, control    100, at line 314
113         tracker, control    111, at line 72
0           receiver, all       0
9           receiver, all       9, at line 72
100         receiver, control   100
103         receiver, control   103
112         receiver, control   112
==========  ==================  ==============================================================================

Survivor 20 of the receiver in 2.0 is not among them. Survivor 112 still shows that the tracker's coast flag reaches no port of the receiver, and the tracker's own bench checks that rule (``make tracker-bench``).

Mutants of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The sign-offs of run 019 drew the mutants on the tree of 2.0. The tracker caught 27 of 30 over all modules and 16 of 20 in control logic, and the receiver 27 of 30 and 17 of 20, all above the bars. Eight of the thirteen survivors are survivors of 1.0 again at the line numbers of 2.0, and their reasons above still hold behind the clock gates. The reasons below were found by reading the RTL of 2.0 and the bench, and no run was made to confirm them. The numbers are those of the sign-off's list of mutants.

.. list-table::
   :header-rows: 1
   :widths: 8 14 28 50

   * - Number
     - Level, draw
     - Mutant
     - Why no port shows it
   * - 5
     - tracker, all
     - ``pseudo_angle.sv`` line 57: the phase divider keeps running after its last step
     - As in 1.0. The divider is clocked only while the loop filter runs, so at the update in step 52 it still has about 20 steps to go, and the next run gives it 8 more before its start at step 9 reloads it. The angle is therefore loaded once per run.
   * - 8
     - tracker, all
     - ``sync_cell.sv`` line 12: first flop of the tracker's reset synchronizer stuck at 1
     - As in 1.0. The tracker leaves reset one ``clk_sys`` edge earlier than the other trackers, which is still one edge after the top. The top sends no chain traffic until 16 cycles after its own release (*Receiver interface*, section *Resets*), so the tracker idles through the extra cycle.
   * - 30
     - tracker, all
     - ``cell_context.sv`` line 282: BUSY in the cycle after a PASS_START without the cell's enable
     - As in 1.0. It changes only the answer to a read of a disabled cell's slot. The sequencer reads enabled positions only (*Receiver interface*, section *Measurement reports*), and a tracker's enable follows the CONFIG words, which reach it ahead of any read.
   * - 90
     - tracker, control
     - ``chain_port.sv`` line 145: ``res_out_valid`` loses its reset
     - As in 1.0. It is loaded in every cycle from the internal stage, which the reset clears, so it differs only from the fall of ``rst_sys_n`` to the next edge. The next tracker's input register and the top's write-back, which read it, are held in reset for longer.
   * - 91
     - tracker, control
     - ``pilot_generator.sv`` line 94: the antenna start loses its reset
     - As in 1.0. It is loaded in every cycle from the lead stream, which the reset clears, so it differs only until the next edge. It is read only by the pilot sequence registers, whose gate opens on a group start, and the reset holds that register at 0.
   * - 100
     - tracker, control
     - ``canceller.sv`` line 312: the first half of a grid word always taken as held
     - As in 1.0. It writes a grid word that the design would not write only when a stored second pilot follows another stored second pilot instead of its group's first. The top sends every pass whole and in order, and a pass stores all its pilots or none, so the stored pilots alternate between the first and the second of one group.
   * - 111
     - tracker, control
     - ``loop_filter.sv`` line 69: ``update_loops`` read inverted
     - The register's hold path reads the inverted output too, so the register toggles at every edge of the loop filter's gated clock after it is loaded. Its only reader is the update at step 52, 51 edges after the load, where the inverted output equals the value loaded. Between runs the clock is stopped and nothing reads it.
   * - 0
     - receiver, all
     - ``cell_context.sv`` line 300: ``mode_active`` of ``u_tracker_2`` loses its reset
     - It is read only together with the lead stream, the lead stream's delayed valid or ``mode_ready``. Each of these follows a PASS_START, which reloads ``mode_active`` in the cycle after it, and the reset clears all three, so the value left by a reset is never read.
   * - 9
     - receiver, all
     - ``loop_filter.sv`` line 69: ``update_counter`` of ``u_tracker_2`` loses its reset
     - It is loaded from the pass counter at the start of every loop filter run and read only by the update at step 52 of that run. The reset stops any run, so the value left by a reset is never read.
   * - 20
     - receiver, all
     - ``canceller.sv`` line 202: the pilot sums of ``u_tracker_1`` built in every pass, also without a valid grid and while coasting
     - The update takes the sums only under the same condition, ``mode_grid_valid && !pass_coast``, which it latches at the start of the run. The pilot power is summed from the updated estimates and not from these sums, and the run clears the sums at step 18, before the first pilot of the next pass is added.
   * - 100
     - receiver, control
     - ``position_readout.sv`` line 282: bit 0 of the wait for transmit room cleared while no packet waits
     - As in 1.0. The wait counts only while the current position's packet is ready and finds no room, and it is cleared when that packet is sent or skipped. A packet stays ready until then, since a report's noise wait only falls, so the wait is already 0 whenever the changed branch is taken.
   * - 103
     - receiver, control
     - ``position_readout.sv`` line 147: every answer taken during an exchange's reads, whatever its position
     - As in 1.0. Only the two positions of the exchange are read in an exchange. A report ends only after every read that it issued has been answered with data, and the exchange starts after the report, so no other answer can arrive.
   * - 112
     - receiver, control
     - ``cell_context.sv`` line 122: the coast flag of ``u_tracker_0`` slot 1 (position 4) copied from the last PASS_START at every edge of the flag gate
     - The tracker's coast flag is read only as bit 29 of state word 0, and nothing in the tracker uses it. The sequencer reads that word only in an exchange and writes it unchanged into the other position, and MEAS packets take their coast flags from the sequencer's own copies, so the flag reaches no port.

All thirteen survivors change no port of the receiver, whatever is applied at its ports with ``scan_en`` and ``test_mode`` low. None would show under a stimulus that the nine runs lack, such as a reset at another time or another power-up state, and none was left undecided. The reasons of 8, 30, 90 and 100 at the tracker level and of 20 and 112 at the receiver level rest on what the top does with its trackers, so these survivors could show at a tracker's own ports. The bench of 2.0 is that of 1.2 with its release constants alone, and it is kept as it is so that the workload of the power figures stays that of 1.2, so no run was added for these survivors.

The reason of survivor 111 is narrow. It rests only on the update coming an odd number of edges after the load, so a run one step longer or shorter would show it. Survivor 112 points at a gap in the bench. The tracker's coast flag reaches no port of the receiver at all, so the rule *Coasting bit of word 0* of *Receiver interface*, section *Further tracker rules*, is checked by no run of the receiver's bench.

Tracker bench
~~~~~~~~~~~~~

``make tracker-bench`` runs a directed bench of one tracker of 2.0 at its own ports, from a random power-up state, for rules of the tracker that reach no port of the receiver. It configures both slots, sends passes on symbols with and without pilots, and reads state words back over the chain, checking that each answer belongs to the slot read and arrives three cycles after the read. Each check prints its own message when it fails, and the run also fails when any group of checks ran a number of times other than planned. The run takes about 5 s.

.. list-table::
   :header-rows: 1
   :widths: 30 30 28 12

   * - Rule
     - Source
     - Checks
     - Survivor
   * - The coasting bit of word 0 is the coast flag of the slot's last pass on a symbol with pilots
     - *Receiver interface*, section *Further tracker rules*
     - 14 reads of word 0 after passes whose coast bits differ and after CONFIG indexes 1 and 2, with the other instances' coast bits inverted
     - 112 of the receiver
   * - The tracker leaves reset through its own two-flop synchronizer, so a chain word offered at the second ``clk_sys`` edge after ``rst_sys_n`` rises is not taken, and one offered at the third leaves three cycles later
     - *Receiver interface*, section *Resets*, and *Constraints*, section *Reset release at the tracker pins*
     - 4, at the power-up release and at a release after a reset in traffic. Any other word on ``res_out`` also fails
     - 8 of the tracker
   * - ``rst_sys_n`` is asserted asynchronously and clears the tracker, so ``res_out_valid`` falls without waiting for a clock edge
     - *Receiver interface*, section *Resets*
     - 1, 1 ns after ``rst_sys_n`` falls between two edges while a word leaves
     - 90 of the tracker
   * - An RE out of its expected order is passed unchanged and not used. A pilot RE whose estimate is zero leaves unchanged, since its prediction s is zero
     - *Receiver interface*, section *Further tracker rules*, and *Receiver specification*, section *Per pilot RE*
     - 4,800 REs of slot 1 compared between ``res_in`` and ``res_out`` over two passes, and 2 reads of word 0 that show the grid valid
     - 100 of the tracker
   * - The BUSY window opens in the cycle after a PASS_START of a symbol with pilots that finds the slot's cell enabled
     - *Receiver interface*, section *Further tracker rules*
     - 3 reads in the cycle after a PASS_START: an enabled cell with pilots (BUSY), an enabled cell without pilots and a disabled cell with pilots (STATE_DATA)
     - 30 of the tracker

The bench thus makes 24 checks and 4,800 RE comparisons. The grid rule needs a grid whose every estimate is known. Slot 1 is restarted and sent only REs of zero, so its despread values, and with them all its estimates, are zero, and every RE of slot 1 must leave as it entered. A pass of slot 0 then leaves the first pilot of grid word 399 (antenna 1, pilot 199) as the last first half stored. In the next pass of slot 1 every RE but the last three carries the other antenna's bit, so that the second pilot of word 399 is the only RE in order. Whatever the tracker writes for that word, no rule lets the pilot that was not used change slot 1's estimates. The run was repeated from power-up seeds 1, 2 and 3, and it passed each time.

``make tracker-bench-bad`` copies the tree of 2.0 once for each patch below, applies the patch to its own copy and runs the bench on it. Each patch reproduces its survivor exactly. The target passes only when every run exits non-zero with its mutant's own message, and the five runs take about 25 s.

=============================  ============  ====================================================================
Patch                          Survivor      Message seen
=============================  ============  ====================================================================
``coast_flag_mutant.patch``    receiver 112  ``coasting bit of slot 1 after slot 0 alone passed on a symbol with
                                             pilots is 0, expected 1``, and once more after CONFIG index 1
``reset_sync_mutant.patch``    tracker 8     ``word offered at the second edge after the release of rst_sys_n at
                                             power-up left res_out``, and once more after the reset in traffic
``output_reset_mutant.patch``  tracker 90    ``res_out_valid still high 1 ns after rst_sys_n fell``
``grid_word_mutant.patch``     tracker 100   ``RE of slot 1 at antenna 1 subcarrier 1199 left res_out as 00250032,
                                             entered as 00000000``
``busy_window_mutant.patch``   tracker 30    ``read in the cycle after a PASS_START with pilots of disabled slot 1
                                             answered with opcode 4, expected 3``
=============================  ============  ====================================================================

Each run fails on its own message alone. Survivor 100 shows in the pass after the one that wrote the word, on the pilot of the port that was first in symbol 0, which symbol 4 places second.

Survivor 20 of the receiver, the pilot sums built in every pass, has no rule at the tracker's ports, so the bench passes with it. The loop filter's run at the end of every pass with pilots of an enabled cell clears the sums at step 18, and the update takes them only under the condition that the mutant drops. The sums of a coasting pass or of a pass that builds the grid therefore reach no update, except when a pass with pilots ends before its 2,400 REs because the next PASS_START cuts it. Then no run clears the sums, and the next update adds them to its own. A coasting pass of slot 0 cut after 1,000 REs and followed by a whole pass gave a phase error (word 6) of 0xda0371d0 with the mutant and 0xcb397d93 without it. The documents define a pass only as the PASS_START and its 2,400 REs, and they do not say what a pass cut short leaves in the loops. The RTL of 2.0 also carries the sums of a cut pass that does not coast into the next update, so what happens after such a pass is a choice of the implementation, and the bench does not test it.

The other survivors of 2.0 change no port of the tracker either, for the reasons in the table above, or lie in the top's readout. STATE_WRITE and MEAS_READ are not exercised. The RTL of 2.0 passes every check.

Running
-------

Each run is one simulation of the bench with ``+test=NAME``, and the sign-off adds ``+period_ns=8.138`` for ``clk_sys``. ``clk_nav`` runs at 10 ns in every run. A run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the number of failures, and each failed check prints its own ``BENCH FAIL`` line. A watchdog ends a run that does not finish within its cycle budget. The search run reads the stored sample stream and its expected result from the test cases folder, from the project root.

The bench runs in the sign-off simulator with ``signoff run signoff/receiver.toml --only design,bench``, and in the team's four-state simulator with the same files and ``--top receiver_tb``.

Four-state reset run
--------------------

``make -f scripts/checks.mk xcheck`` simulates the receiver's RTL with the kit's cell and SRAM models in four states from an unknown start, once for each scenario below. Each scenario is a simulation of its own and prints its own pass or fail line, and the target fails when any scenario fails. Both clocks run throughout. In the middle of every cycle of its clock the bench checks that ``fft_ready``, ``link_rx_ready``, ``link_tx_valid`` and ``scan_out`` are 0 or 1, and that ``link_tx_data`` is known while ``link_tx_valid`` is high. The checks start four ``clk_nav`` cycles into the power-up reset and end 400 ``clk_sys`` cycles after the scenario's last release.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Scenario
     - What happens
   * - ``release_sys_first``
     - Both resets are asserted from an unknown value, and ``rst_sys_n`` is released seven ``clk_nav`` cycles before ``rst_nav_n``. The inputs stay idle and ``link_tx_ready`` is high.
   * - ``release_nav_first``
     - The same, with ``rst_nav_n`` released first.
   * - ``reset_sys_alone``
     - After a power-up reset released as in ``release_sys_first``, a CELL packet enables position 0 and an ALIGN packet makes the first symbol symbol 0, so that it is buffered. The FFT then streams, and a STATUS reply is held after its header by ``link_tx_ready``. In the middle of the symbol's first pass, ``rst_sys_n`` alone is asserted between clock edges and held for 32 ``clk_sys`` cycles while the navigation side runs. ``link_tx_ready`` rises during the reset, so that the cut reply is completed.
   * - ``reset_nav_alone``
     - The same traffic, with ``rst_nav_n`` alone asserted for 32 ``clk_nav`` cycles while the FFT streams and the pass runs.

A scenario also fails when its traffic does not run as planned: a link word that is not taken within 2,000 cycles, a missing STATUS reply, a reply before the reset that does not show position 0 enabled and the receiver aligned, a reply after ``rst_sys_n`` that does not show both cleared, a reply after ``rst_nav_n`` that does not show both kept, no reply held after its header, a reply cut by ``rst_sys_n`` that is not completed with the abort flag, or an FFT stream that stops during ``rst_nav_n``. ``make -f scripts/checks.mk checks-bad`` runs every scenario with ``link_tx_valid`` forced unknown from the start of the scenario's own window, which is the release in the first two and the single reset in the others, and each must fail with ``link_tx_valid is x``.

At commit b297c48 every scenario passed with no unknown value, and every scenario failed its bad input.

=====================  ============  ============  ================
Scenario               ``clk_sys``   ``clk_nav``   FFT words taken
                       cycles        cycles
=====================  ============  ============  ================
``release_sys_first``  424           345           0
``release_nav_first``  424           345           0
``reset_sys_alone``    4,400         3,581         4,079
``reset_nav_alone``    4,410         3,589         4,124
=====================  ============  ============  ================

RTL simulation is optimistic about unknowns, since an ``if`` on an unknown condition takes one branch and gives a known value where gates might not, so the run does not replace a simulation of the netlist from an unknown start. The single-reset scenarios cut one pass of one enabled cell at one point and hold each reset for 32 cycles. Shorter reset pulses, a reset during an exchange or a report, and the sample stream and cell search, which stay idle, are not covered.

Equivalence with the RTL
------------------------

The sign-off's ``rtl`` check compares the final netlist with the RTL register by register, proving for each compare point that its next state is the same function of the registers and inputs from matching states. Each point goes to the SAT solver with a limit of 3,000 conflicts (``&fraig -x -C 3000`` and ``&sat -a -z -C 3000`` in ABC, as the check's command line in its folder shows). A point that the solver neither proves nor refutes within the limit is listed as undecided in ``points.txt`` in the check's folder, and rests on 64 random runs of 20,000 cycles. At both levels those runs found no difference.

The compare points are the outputs, the next state, clock and reset of every register, and the macro inputs: 8,357 in the tracker (49 outputs, 2,580 registers three times and 568 macro inputs) and 29,867 in the receiver (35, 9,300 and 1,932). On the layouts of release 1.0, 321 of the tracker's points and 13 of the receiver's are undecided, all of them next states. Every one is a bit of a register loaded from a multiplier or a wide adder. Synthesis builds these operators as its own partial-product and carry trees, while the check builds the reference from the RTL's operators, so the two sides share few internal points that the solver can merge first. The middle and upper bits of a product or a wide sum then take more than 3,000 conflicts, while the low bits, which depend on few inputs, are proved. The tracker's points:

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 8 26

   * - Module
     - Register
     - Bits
     - Points
     - Loaded from
   * - ``u_cell_context``
     - ``u_carrier_frequency`` of both slots, listed as ``carrier_frequency``
     - 5 to 31, 35 to 63
     - 56
     - the frequency plus two shifted error terms, in the loop update
   * - ``u_canceller``
     - ``subtract_i``, ``subtract_q``
     - 0 to 16 of each
     - 34
     - the shared complex multiplier's product, shifted by 11
   * - ``u_correlator``
     - ``x_real``, ``x_imaginary``
     - 0 to 17 of each
     - 36
     - the product shifted by 12, the weighted sample or a sum of samples
   * - ``u_correlator``
     - ``y_real``, ``y_imaginary``
     - 1 to 3, 1 to 4
     - 7
     - the multiplier's other operand, loaded negated from several sources
   * - ``u_correlator``
     - ``term_real``, ``term_imaginary``
     - 2 to 32 of each
     - 62
     - the product
   * - ``u_correlator``
     - ``square``
     - 8 to 31
     - 24
     - the square of one half of the estimate
   * - ``u_loop_filter``
     - ``partial_real``, ``partial_imaginary``
     - 2 to 35 of each
     - 68
     - the product of two limbs
   * - ``u_loop_filter.u_timing_angle``
     - ``divisor``
     - 75
     - 1
     - the sum of two 82-bit magnitudes
   * - ``u_pilot_generator``
     - ``x2``
     - 0 to 30
     - 31
     - two steps of the Gold sequence's second register, or its jump from c_init, which holds an 8 by 10 bit product
   * - ``u_pilot_generator``
     - ``pilot_bits``
     - 0 and 1
     - 2
     - the same sequence
   * -
     - Total
     -
     - 321
     -

The receiver's 13 points are bits 6 to 12 of ``cross_i`` (7) and bits 7 to 12 of ``cross_q`` (6) in ``u_residual_buffer.u_write_back``, each the product of the high and the low byte of a magnitude.

``points.txt`` names the carrier frequency registers after the tracker's net ``carrier_frequency``, which they drive, although ``signoff/tracker.toml`` lists ``u_cell_context.*`` under ``[[retimed]]``. Whether the check treats them under that entry was not established. No register of the other retimed entry, ``u_chain_port.stage_data`` and ``stage_tag``, is among the points. Run 013 left 323 of the tracker's points. Its list also held two bits of ``u_canceller.update_estimate`` and bit 4 of ``y_real``, and lacked bit 75 of the divisor.
