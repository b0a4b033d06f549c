Receiver specification
======================

The receiver measures pseudorange, carrier phase and Doppler to up to eight LTE base stations (20 MHz, two receive antennas) for the navigation subsystem of a vehicle SoC. It is built in IHP SG13G2 at 122.88 MHz as a top level, ``receiver``, that holds four instances of one hardened partition, ``tracker``. Each tracker follows two cells. The top buffers the reference-signal symbols that the modem's FFT delivers and streams them, one resource element (RE) per cycle, through the four trackers in a ring. Each tracker subtracts the regenerated pilots of the cell that it is processing, so that cells ranked later see a residual from which the stronger cells are already gone.

What is seen at the ports is specified in *Receiver interface*. This document gives the function behind it, the sizes and the budgets.

Units
-----

========  ===================  =====================================================================
Level     Unit                 Function
========  ===================  =====================================================================
receiver  ``cell_search``      PSS correlation on the 1.92 Msps sample stream, then SSS detection
receiver  ``residual_buffer``  Six 512x64 SRAMs in two banks, FFT ingest, chain issue and write-back
receiver  ``sequencer``        Passes, ranking, cell moves, measurement collection
receiver  ``packet_link``      Navigation-clock side of the link, clock-crossing FIFOs, packets
tracker   ``chain_port``       Residual chain registers and control-word decode
tracker   ``pilot_generator``  CRS Gold sequence and QPSK pilots per cell, slot and symbol
tracker   ``carrier_nco``      Carrier phase and frequency
tracker   ``timing_nco``       Timing slope and rate
tracker   ``correlator``       Despreading of the cell's pilots in the passing residual
tracker   ``loop_filter``      FLL-aided PLL, DLL and pilot power, one shared datapath
tracker   ``canceller``        One 512x64 grid SRAM per tracked cell, subtraction and grid update
tracker   ``cell_context``     Loop and NCO state of each tracked cell
========  ===================  =====================================================================

Each tracker holds ``TRACKED_CELLS`` = 2 cells, which gives eight tracked cells and 14 SRAMs. The slot fields of the chain and of the control words are one bit wide, so the RTL builds no tracker of more than two cells (section *Size*).

Pilots and cancellation
-----------------------

Cell-specific reference signals
  For physical cell ID N (0 to 503), slot ns (0 to 19) and symbol l within the slot, the pilot sequence is the standard CRS sequence r(m') = ((1 - 2c(2m')) + j(1 - 2c(2m'+1))) / sqrt(2). The Gold sequence c is initialised with c_init = 2^10 (7 (ns + 1) + l + 1)(2N + 1) + 2N + 1 (normal cyclic prefix) and advanced by Nc = 1,600. With 100 resource blocks, pilot m = 0 to 199 uses m' = m + 10. Antenna ports 0 and 1 carry pilots in symbols l = 0 and l = 4 of each slot. With v_shift = N mod 6, port p has pilot m on subcarrier k = 6m + (v + v_shift) mod 6, where v is 0 for port 0 and 3 for port 1 in symbol 0, and the other way round in symbol 4. Both receive antennas see both ports, so one symbol holds 800 pilots of a cell: 2 antennas, 2 ports, 200 each. Symbols without pilots pass through a tracker unchanged.

The hardware uses the unscaled pilot r~ = (1 - 2c(2m')) + j(1 - 2c(2m'+1)), whose products are additions and subtractions.

Phase of a resource element
  The carrier phase theta and the timing slope sigma give each subcarrier k of the symbol the phase phi(k) = theta + sigma k, in units of 2^-32 cycle, modulo 2^32. The rotation w(k) = 2047 exp(-j 2 pi phi(k) / 2^32) is read from a table addressed by the ten most significant bits of phi(k).

Grid
  The grid of a cell holds its channel estimates h, one for each receive antenna a, port p and pilot m, with 16-bit I and Q. Word 200a + m of the cell's SRAM holds port 0 in bits [31:0] and port 1 in [63:32], I above Q, so the grid takes 400 words. The estimates are kept without the carrier and timing phase, so a grid from one symbol serves the next whatever its sequence and subcarriers.

Per pilot RE
  For an RE y of the residual that carries pilot m of port p on antenna a, the tracker computes, with h the estimate before the update:

  ====================  ===========================================================  ===================================
  Quantity              Definition                                                   Used when
  ====================  ===========================================================  ===================================
  despread              z = (y conj(r~) w(k)) / 2^12, rounded toward minus infinity   always
  prediction            s = (h r~ conj(w(k))) / 2^11, rounded toward minus infinity   grid valid
  residual out          y - s, saturated to 16 bits                                  grid valid, else y
  estimate              h + (z - h) / 8, or z when the grid is invalid               not coasting
  ====================  ===========================================================  ===================================

  REs that carry no pilot of the cell leave unchanged. A cell whose position is disabled changes nothing.

Loops and measurements
----------------------

At the start of each pass on a symbol with pilots, every enabled cell in the slot of the pass first advances its NCOs by the number of symbols d since its last advance, taken from the FFT symbol counters (d saturates at 255): theta += f d and sigma += rho d, where f is the carrier frequency and rho the timing rate. The pass then uses the advanced values.

During the pass the correlator accumulates, over the cell's pilots, A = sum of z conj(h) over all pilots, and B_low and B_high, the same sum over subcarriers below 600 and from 600 up. It also accumulates the grid's own phase ramp G = sum of h(m) conj(c(h(m-1))) + c(h(m-1)) conj(h(m-1)) over each antenna and port and its pilots m = 1 to 199, where h is the estimate as read at the start of the pass and c(x) = sgn(Re x) + j sgn(Im x), with sgn(v) = +1 for v >= 0 and -1 otherwise, and S = sum of abs(Re h) + abs(Im h) over the same estimates and all 200 pilots of each antenna and port. The products with c() are additions and subtractions. After the pass the shared loop filter computes, with the pseudo-angle q(x) = 2^30 Im x / (abs(Re x) + abs(Im x)) for Re x >= 0 and s 2^31 - 2^30 Im x / (abs(Re x) + abs(Im x)) otherwise, where s is +1 for Im x >= 0 and -1 below (in 2^-32 cycle, 0 for x = 0):

=========================  ========================================================================================================
Quantity                   Update
=========================  ========================================================================================================
phase error e              q(A)
timing error t             q(B_high conj(B_low)) / 512 + r where the grid's ramp is coherent, and 0 otherwise
carrier phase theta        theta + e / 2
carrier frequency f        f + e / 32 + (e - e_previous) / 8
timing slope sigma         sigma + t / 2
timing rate rho            rho + t / 64
pilot power P              sum over the 800 updated estimates of I^2 + Q^2, divided by 1,024
=========================  ========================================================================================================

The age of a grid is the number of loop updates since the pass that built it, whether or not their timing error was 0. The grid is young for its first 24 loop updates and mature from the 25th on. The ramp is coherent where 16 (abs(Re G) + abs(Im G)) >= 31 S on a young grid and where 4 (abs(Re G) + abs(Im G)) >= 7 S on a mature one, the age taken before the update. The ramp term r is q(G) / 4 where 64 (abs(Re G) + abs(Im G)) >= 127 S and q(G) / 16 otherwise, limited to -2^21 and 2^21.

While the ramp is not coherent, t is 0 and rho keeps its value, so sigma still advances by rho d at each pass start.

Divisions by powers of two are arithmetic shifts. The loops are updated only in a pass in which the cell is enabled, its grid was valid at the start and it does not coast. The update of a slot is written within 64 cycles of the pass's last RE. Until then the tracker answers reads of that slot with BUSY.

The grid follows the despread pilots, which are taken after the rotation with the cell's own sigma, so an error of sigma lives in the grid as a phase ramp over the subcarriers. The first term of t measures the pass's pilots against the grid over a baseline of 600 subcarriers and sees only what changed since the grid was built. The ramp term measures the ramp that the grid holds between pilots 6 subcarriers apart, against the pilots' own positions, so the loop pulls sigma to the delay of the cell and not only to the value that its CELL packet gave. Both products of a term of G take the quadrant of the earlier estimate, so the term turns by half the phase step between its two pilots, whether or not they lie in one quadrant, and G turns by 3 times the ramp per subcarrier. The quantization error of c() cancels in the sum of the two products, and q(G) follows a small ramp without steps. The grid's estimates are averaged over many symbols, which keeps the short baseline's noise low where two cells share pilot subcarriers. The first term opposes any change of sigma until the grid has followed it, so the ramp term needs the weight of q(G) / 4 to find a delay within 15 subframes. The limit of 2^21 keeps one update from moving sigma by more than 2^20 (16 ns), well inside the range of the first term, which wraps where sigma and the grid differ by about 3.6 million.

A grid that holds one cell's channel gives abs(Re G) + abs(Im G) close to 2 S, because each term of G then lies near 2 (abs(Re h) + abs(Im h)). A grid built from another cell's pilots, despread with this cell's sequence, holds no coherent ramp, and q(G) takes an angle that has nothing to do with the delay. This happens to a weak cell at a lower position than a strong cell on the same pilot subcarriers, and to a weak cell after an exchange, while the strong cell's grid still holds the weak cell's pilots. The young grid of a weak cell at a higher position also holds what the strong cell's own young grid leaves in the residual, and can pass a test near 2 S while its ramp still points away from the delay. A young grid therefore needs the stricter test. A grid that is coherent but noisy, such as a weak cell's beside a strong one or a cell's whose pilots meet other cells' data, gives a noisy q(G), and the ramp term takes it at a quarter of the full weight. The carrier loop does not depend on either test. In the reference model a cell alone of pilot amplitude 60 or more in noise of 20, 100 ns from the slope of its CELL packet, was coherent in every update (three draws each). At an amplitude of 30 the first 3 to 5 updates failed the test, and at 15 from 11 to 19 of the first 14 to 24, while the grid averaged the noise down.

========================  =====  ====================================================================
Quantity                  Bits   Unit
========================  =====  ====================================================================
Carrier phase theta       32     2^-32 cycle
Carrier frequency f       32     2^-32 cycle per symbol, signed, with every symbol taken as 1/14 ms
Timing slope sigma        32     2^-32 cycle per subcarrier, signed. The delay is sigma / 2^32 / 15 kHz
Timing rate rho           32     2^-32 cycle per subcarrier per symbol, signed
Pilot power P             32     unsigned
Noise floor               32     unsigned, the sum of I^2 + Q^2 over the 2,400 REs of the final residual of a symbol with pilots, divided by 4,096
========================  =====  ====================================================================

Ranking and moves
-----------------

Position p (0 to 7) is tracked by instance p mod 4 in slot p div 4. Pass 0 therefore cancels positions 0 to 3 in order, and pass 1 tracks positions 4 to 7 on that residual. The sequencer ranks by pilot power. The noise floor of the final residual is common to every position, so ranking by power against it equals ranking by C/N0, and a cell's figure does not depend on its place in the chain.

The reorder rule, the coasting rule and the exchange of two positions are given in *Receiver interface*, section *Residual chain*. A moved cell's grid is rebuilt, not carried, since an exchange needs two consistent subframes of evidence and is rare.

Cell search
-----------

The primary synchronization sequences d_u (u = 25, 29 and 34 for sectors 0, 1 and 2) and the secondary sequences are the standard ones. Both occupy subcarriers -31 to -1 and 1 to 31 of a 128-point transform at 1.92 Msps.

PSS
  The replica q_u(n), n = 0 to 127, is the sign of the real and imaginary parts of the 128-point inverse transform of d_u, each +1 or -1. The samples enter the correlation as the eight most significant bits of I and Q. For each sample t of the window, and each u, the metric is M(t, u) = abs(Re C) + abs(Im C) with C = sum over n of x(t + n) conj(q_u(n)). The peak is the largest metric over the 9,600 values of t and the three values of u, the earliest and then the lowest u on a tie. The search finds a cell when 4,096 times the peak exceeds the sum of all 28,800 metrics, which noise alone does not reach (about 3.5 to 5 times the mean metric against a threshold of 7). The reported primary metric is M saturated to 16 bits.

SSS
  The 128 samples from t_peak + 9,600 - 137 on, again as eight-bit I and Q, are transformed at the 62 occupied bins: X(b) = (sum over n of x(n) g(bn)) / 2^11, rounded toward minus infinity, with the twiddle g(i) = round(2047 exp(-j 2 pi i / 128)). For each group number (0 to 167) and each half-frame position the metric is abs(Re D) + abs(Im D) with D = sum over the 62 bins of X(bin) d(n), where d is that hypothesis's secondary sequence. The largest metric gives the group and the half-frame, the lowest group and then the first half-frame on a tie. The reported secondary metric is the largest one saturated to 16 bits.

Latency and throughput
----------------------

A pass takes 2,420 cycles and a symbol 4,840, within the shortest LTE symbol of 8,768 cycles (2,192 samples at 30.72 Msps). Buffer read to write-back takes 17 cycles, within the requirement of 22. The plan allowed three cycles from each tracker's input register to its output register and counted 21, but one stage between the port registers meets the clock, so each tracker takes two. The latency must stay odd, since reads take the even cycles of a bank and write-backs the odd ones.

An exchange of two positions adds its own cycles ahead of the next pass: two reads of eight words and two writes of eight, each crossing the ring. It takes about 100 cycles, so a symbol that follows one starts within 4,840 + 200 cycles of the previous one.

Size
----

The plan put the tracker at 16,000 standard cells, the top's own logic at 14,000 and the whole receiver at about 78,000 as placed. Synthesis at ``TRACKED_CELLS`` = 2 gives more at both levels, so the planned sizes are corrected here. No logic was added or cut to reach a figure.

============================  =======  ==========  ===========  ================================================
Level                         Plan     Synthesis   Registers    Where the difference lies
============================  =======  ==========  ===========  ================================================
tracker                       16,000   25,840      2,579        multipliers and squarers built as adder arrays,
                                                                since the kit has no full-adder cell, and the
                                                                exact pseudo-angle dividers of the loop filter
receiver, own logic           14,000   25,269      9,299        the cell search's two 128-sample rings (4,096
                                                                flops) and the link FIFOs (808 flops)
receiver, whole               78,000   128,629                  four trackers and the top's own logic
============================  =======  ==========  ===========  ================================================

The figures are those of run 006 in the run records, before scan insertion, clock trees and repair. The outlines follow from the measured areas (*Tracker floorplan* and *Receiver floorplan*).

Number of tracked cells
~~~~~~~~~~~~~~~~~~~~~~~

The tracker was synthesized at ``TRACKED_CELLS`` = 1, 2 and 3 by ``make size``, with the flow's sources, constraints and settings and the parameter alone set. The run at 2 must give the counts of the flow's own synthesis at both levels, and the target fails if it does not. It gives them (25,820 standard cells in the tracker, as in run 013). The comparison was seen to fail on the run at 1 (``make size-check-bad``).

Every tracked cell has its own 512x64 grid SRAM in the canceller, and the residual buffer holds six more in two banks of three. The receiver therefore places 4 ``TRACKED_CELLS`` + 6 SRAMs, that is 10, 14 or 18. The parameter does not reach the receiver's own logic. Its sources do not name it, the trackers are instantiated without parameters, the tracker's ports do not depend on it, and the receiver's synthesis holds the trackers as black boxes. Synthesis of the receiver with the parameter set stops with an error, since its top has no such parameter. The own logic is therefore synthesized once.

The tables are written by ``make size`` at commit 1fdd21c, with two threads for each synthesis and one synthesis after the other. Cells and area are those of the standard cells, with the SRAMs apart. Cells held is four times the grid SRAMs of one tracker's netlist, and the whole receiver counts four trackers and the own logic.

=============  ==============  =========  ========================  =====  ===============  ========
TRACKED_CELLS  Standard cells  Registers  Standard-cell area (um2)  SRAMs  SRAM area (um2)  Time (s)
=============  ==============  =========  ========================  =====  ===============  ========
1              23,604          2,180      308,959                   1      150,102          5
2              25,820          2,581      347,681                   2      300,205          4
3              25,820          2,581      347,681                   2      300,205          5
=============  ==============  =========  ========================  =====  ===============  ========

=============  ==========  ============  ==============  ========================
TRACKED_CELLS  Cells held  SRAMs placed  Standard cells  Standard-cell area (um2)
=============  ==========  ============  ==============  ========================
1              4           10            119,652         1,842,440
2              8           14            128,516         1,997,328
3              8           14            128,516         1,997,328
=============  ==========  ============  ==============  ========================

The receiver's own logic has 25,236 standard cells (606,604 um2) and 6 SRAMs (900,614 um2) at every value, and took 5 s.

At 3 the tracker's netlist is the one at 2, byte for byte. The slot index is one bit wide throughout the tracker (bit 11 of the chain tag, ``pass_slot``, ``control_slot`` and ``update_slot``), so the third slot is written together with slot 0 and never read, and synthesis removes its state and its SRAM. The RTL describes no tracker of three cells, and the row at 3 is not the size of one. From the step between 1 and 2 (2,216 standard cells, 401 registers and one SRAM for each cell), such a tracker would take about 28,000 standard cells and three SRAMs before the wider slot index. That figure is an estimate and was not synthesized. The receiver would then place 18 SRAMs for 12 cells, but its own logic numbers the positions 0 to 7 with three bits, so both levels would need wider slot and position fields.

At 1, reads of the cell state with the one-bit slot index can pass the end of a one-entry array. The RTL leaves that value undefined and synthesis chooses one. The receiver still runs two passes over eight positions, and positions 4 to 7 reach trackers without a slot for them. The row at 1 gives the size of the logic, not that of a working receiver.

``TRACKED_CELLS`` = 2 stands because it is the only value at which the trackers hold the eight cells that the receiver tracks. The value 1 holds four, and 3 builds no third cell in the present RTL. At 2 the receiver places 14 SRAMs, and both levels lie under the specification's limits of 32,000 cells for the tracker (25,820) and 28,000 for the top's own logic (25,236).

Releases
--------

Release 1.0 is the design as frozen at the RTL freeze. Release 1.1 adds the release number to STATUS word 4 and spare cells in both levels, as a functional ECO on the routed layouts of 1.0, and changes nothing else that the ports show. *Release 1.1* describes the change, the ECO stages and the spare groups. Release 1.2 adds the tracking capacity to STATUS word 4, the cells that each tracker follows and the number of trackers, and raises the minor number to 2, as a metal-only ECO on the routed receiver of 1.1 from its spare cells. The navigation software reads the capacity to learn how many cells the receiver can track, so that one program can serve derivatives with another number. *Release 1.2* describes the change and its stage.
