Receiver interface
==================

This is what the receiver shows at its ports and what each tracker shows at its own. Every rule that a testbench needs is given here once. The signal processing behind the ports is in the specification (*Receiver specification*, sections *Pilots and cancellation* and *Loops and measurements*).

Top-level ports
---------------

All inputs are sampled and all outputs launched on the rising edge of their clock.

============================  =====  =====  ========  ==========================================================
Port                          Dir    Width  Clock     Function
============================  =====  =====  ========  ==========================================================
``clk_sys``                   in     1                System clock, 122.88 MHz
``rst_sys_n``                 in     1      async     System reset, active low
``fft_valid``                 in     1      clk_sys   FFT word offered
``fft_ready``                 out    1      clk_sys   FFT word taken when both are high
``fft_data``                  in     32     clk_sys   One resource element, I in [31:16], Q in [15:0]
``fft_tag``                   in     12     clk_sys   Antenna in [11], subcarrier 0 to 1199 in [10:0]
``smp_valid``                 in     1      clk_sys   Sample offered, one in 64 cycles at 1.92 Msps
``smp_data``                  in     32     clk_sys   Complex sample, I in [31:16], Q in [15:0]
``clk_nav``                   in     1                Navigation clock, 100 MHz, asynchronous
``rst_nav_n``                 in     1      async     Navigation reset, active low
``link_rx_valid``             in     1      clk_nav   Packet word offered to the receiver
``link_rx_ready``             out    1      clk_nav   Word taken when both are high
``link_rx_data``              in     32     clk_nav   Packet word
``link_tx_valid``             out    1      clk_nav   Packet word offered by the receiver
``link_tx_ready``             in     1      clk_nav   Word taken when both are high
``link_tx_data``              out    32     clk_nav   Packet word
``scan_en``                   in     1      static    Scan shift enable, 0 in function mode
``test_mode``                 in     1      static    Test mode, 0 in function mode
``scan_in``                   in     8      clk_sys   Scan chain inputs
``scan_out``                  out    8      clk_sys   Scan chain outputs
============================  =====  =====  ========  ==========================================================

In the RTL the scan outputs are driven through the trackers' own scan outputs, which the RTL ties low. The chains are inserted after synthesis.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. A reset also reaches the other domain through a synchronizer, so either reset clears both halves of both link FIFOs.

============================  ==========================================  ==========================================
What                          ``rst_sys_n`` alone                         ``rst_nav_n`` alone
============================  ==========================================  ==========================================
FFT ingest, buffer, passes    Cleared. ``fft_ready`` is low during reset  Running
Trackers                      Cleared (every cell disabled)               Running
Cell search                   Cleared                                     Running
Configuration                 Back to its reset values                    Kept
Status counters               Cleared                                     Kept
Link FIFOs (both)             Cleared                                     Cleared
Link word counters            Kept (they run on ``clk_nav``)              Cleared
``link_rx_ready``             Low until both domains are out of reset     Low until both domains are out of reset
``link_tx_valid``             See *Resets and the link* below             Low until both domains are out of reset
============================  ==========================================  ==========================================

No port accepts a transfer while the logic behind it is in reset: ``link_rx_ready`` falls as soon as either reset asserts. After ``rst_sys_n``, FFT words before the first symbol start are discarded and not counted. ``fft_ready`` rises on the third ``clk_sys`` edge after ``rst_sys_n`` rises at the latest, and an FFT word offered in that cycle is taken. The top sends no chain traffic until 16 cycles after its reset is released. Each tracker synchronizes ``rst_sys_n`` again on its own.

FFT stream
----------

The modem delivers every OFDM symbol, antenna 0 then antenna 1, each in subcarrier order 0 to 1199, so one symbol is 2,400 words. The word with antenna 0 and subcarrier 0 starts a symbol. A word is taken in each cycle in which ``fft_valid`` and ``fft_ready`` are both high. Gaps between words are allowed anywhere.

Symbol counter and alignment
  Every symbol start increments a free-running 16-bit counter, the *FFT symbol counter*, which starts at 0 after reset with the first symbol numbered 0. An ALIGN packet states that the symbol with counter value C is symbol S of the radio frame (S = 14 times the subframe plus the symbol within the subframe, 0 to 139). C is taken as the counter value nearest to the counter when the packet takes effect: the next symbol start, with counter value X, is numbered (S + d) mod 140, where d is X - C read as a signed 16-bit number. From then on the number advances by one, modulo 140, at every symbol start, also where the counter wraps from 65,535 to 0. C may therefore lie up to 32,767 symbols (2.3 s) before or after the counter, and the time at which the packet arrives does not matter within that range. Until the first ALIGN after reset, and after a broken symbol, the receiver is *unaligned*. While unaligned, every symbol is accepted and dropped.

Order check
  Within a symbol, every word must carry the next antenna and subcarrier in order. A word that does not breaks the symbol. A broken symbol is dropped, the status count of dropped symbols is incremented whether or not the symbol would have been buffered, and the receiver becomes unaligned. A word with antenna 0 and subcarrier 0 always starts a new symbol, so a short symbol is dropped and the next one is checked normally. Words after a break, up to the next symbol start, are accepted and discarded.

Symbol mask
  The mask has one bit for each of the 14 symbols of a subframe. A symbol is *buffered* when the receiver is aligned and its bit is set. Other symbols are accepted and dropped without counting. The mask after reset is 0x0891 (symbols 0, 4, 7 and 11, the CRS symbols of antenna ports 0 and 1).

Back-pressure
  The buffer has two banks of one symbol each. ``fft_ready`` is low only when the next word belongs to a symbol that would be buffered and no bank is free, or during reset. A bank is free once the second pass over it has written back its last word. ``fft_ready`` does not depend on ``fft_valid``.

Sample stream
-------------

``smp_data`` carries one complex sample of the 1.92 Msps stream in each cycle with ``smp_valid`` high, at most one in 64 cycles. The receiver keeps a free-running 32-bit *sample counter* of valid samples, 0 for the first sample after reset. Samples are used only during a cell search.

Cell search
  A SEARCH packet starts a search. The receiver correlates the next 9,600 samples (5 ms, a half frame) with the three primary synchronization signals, and takes the largest correlation over the window and the three sequences. At the same sample offset 9,600 samples later it captures the 128 samples of the secondary synchronization symbol, which ends 9 samples before the primary one starts, and tests the 168 group numbers in both half-frame positions. It then sends one SEARCH_RESULT packet, within 300,000 ``clk_sys`` cycles of the later of the window's end and the secondary symbol's last sample. A SEARCH packet with [0] set during a search restarts it. A SEARCH packet with [0] clear stops the search, and a stopped search sends no SEARCH_RESULT.

Packet link
-----------

Both directions carry packets of 32-bit words with the same framing. A packet is a header word, then ``length`` payload words, the last of which is the trailer.

==========  ========  =================================================================
Word        Bits      Content
==========  ========  =================================================================
header      [31:24]   Marker 0xA5
header      [23:20]   Type
header      [19:16]   0
header      [15:8]    Length, the number of words after the header, trailer included
header      [7:0]     Sequence number. The receiver counts its own packets from 0 after
                      ``rst_nav_n``, and ignores this field in packets that it receives
trailer     [31]      Abort. A packet with this bit set is to be discarded whole
trailer     [30:0]    0
==========  ========  =================================================================

Packets into the receiver
~~~~~~~~~~~~~~~~~~~~~~~~~

====  ==========  ======  ==================================================================================
Type  Name        Length  Payload before the trailer
====  ==========  ======  ==================================================================================
0x1   ALIGN       2       [15:0] FFT symbol counter value C, [23:16] symbol number S of that symbol (0 to 139)
0x2   MASK        2       [13:0] symbol mask
0x3   CELL        4       word 1: [31] enable, [24:16] physical cell ID (0 to 503), [2:0] rank position;
                          word 2: carrier frequency, word 3: timing slope (formats in *Measurements*)
0x4   SEARCH      2       [0] 1 to start a cell search, 0 to stop one
0x5   STATUS      1       none. The receiver answers with a STATUS packet
====  ==========  ======  ==================================================================================

A packet is applied once it has arrived whole and its trailer has no abort flag. A packet with a marker error, a type that is not listed, a length that does not match its type, a value out of range (S over 139, a cell ID over 503), or a set abort flag is discarded and counted as malformed. A header that carries the marker is always taken at its stated length, so its payload is never searched for a header. After any other word that is not a header where one is expected, the receiver discards words until the next word with the marker, and counts the run as one malformed packet. Payload bits that the table does not name are ignored. Packets are applied in order, so a packet behind a STATUS request waits until the reply has room in the transmit FIFO.

A CELL packet with enable set makes the cell at that rank position track the given cell ID from the given carrier frequency and timing slope, with an invalid pilot grid. With enable clear it stops the position. Positions are numbered by rank: position p is tracked by instance p mod 4 in slot p div 4. A CELL packet that arrives during a pass takes effect at the start of the next symbol's first pass. When two CELL packets for one position arrive before that, the later one wins.

An ALIGN or MASK packet takes effect for the next symbol start. A symbol that is already being buffered keeps its number.

Packets from the receiver
~~~~~~~~~~~~~~~~~~~~~~~~~

====  =============  ======  ======================================================================================
Type  Name           Length  Payload before the trailer
====  =============  ======  ======================================================================================
0x8   MEAS           8       word 1: [31:16] FFT symbol counter of the last symbol processed, [15:8] its symbol number,
                             [2:0] rank position;
                             word 2: [31] enabled, [30] grid valid, [29] coasting, [24:16] cell ID;
                             word 3: timing slope; word 4: carrier phase; word 5: carrier frequency;
                             word 6: pilot power; word 7: noise floor
0x9   SEARCH_RESULT  4       word 1: [31] found, [24:16] cell ID (3 times the group plus the sector), [8] the SSS
                             tested, 9,600 samples after word 2, is that of subframe 5, [1:0] sector; word 2: sample counter at the first sample of the primary
                             synchronization symbol; word 3: [31:16] secondary metric, [15:0] primary metric
0xA   STATUS         5       word 1: [31:16] measurement packets skipped, [15:0] symbols dropped;
                             word 2: [31:16] reorders, [15:0] malformed packets received;
                             word 3: [31:16] FFT symbol counter now, [15] aligned, [13:0] symbol mask;
                             word 4: [31:24] release major number, [23:16] release minor number,
                             [15:12] cells per tracker, [11:8] trackers, [7:0] enabled positions
====  =============  ======  ======================================================================================

Bits that the tables do not name are 0. STATUS words 3 and 4 give the aligned bit, the symbol mask and the enabled positions as in effect, so an ALIGN, MASK or CELL packet shows once it has taken effect. In a SEARCH_RESULT with found clear, the other fields are free. All counts saturate at their largest value and clear on ``rst_sys_n``, but the malformed count, which clears on ``rst_nav_n``.

The release number in STATUS word 4 was introduced in release 1.1. It is a constant of the design, and no reset or packet changes it. Release 1.0 sends 0 in bits [31:8] of word 4. A navigation side that reads major number 0 is therefore connected to release 1.0.

Release 1.2 adds the tracking capacity in bits [15:8]: the number of cells that each tracker follows and the number of trackers. Their product is the number of positions that the receiver can track, 2 times 4 = 8 in this receiver. The capacity is also a constant of the design. Releases 1.0 and 1.1 send 0 in these bits.

=========  ==================  ===========================  ===========================
Bits       Release 1.0         Release 1.1                  Release 1.2
=========  ==================  ===========================  ===========================
[31:24]    0                   Release major number, 1      Release major number, 1
[23:16]    0                   Release minor number, 1      Release minor number, 2
[15:12]    0                   0                            Cells per tracker, 2
[11:8]     0                   0                            Trackers, 4
[7:0]      Enabled positions   Enabled positions            Enabled positions
=========  ==================  ===========================  ===========================

Measurement reports
  Each enabled position is reported in one MEAS packet per subframe, after the subframe's last buffered symbol has been processed. A subframe ends with its last symbol that the mask buffers or, where that symbol is not buffered, at the next buffered symbol that lies in another subframe or 14 or more counter values later. A MASK that buffers a later symbol of a subframe already reported gives that subframe a second report. The sequencer reads the measurement and state words of enabled positions only, and collects a packet only when the transmit FIFO has room for all of it. A packet that finds no room waits up to 64 ``clk_sys`` cycles for it. A packet still without room is skipped and counted, and so is every later packet of the same report that finds no room. The passes then go on. A navigation side that holds ``link_tx_ready`` low therefore loses whole packets, never parts of them, and the status count tells how many.

Link timing
  A packet is sent only once it is whole in the transmit FIFO, and then without gaps while ``link_tx_ready`` is high. A word on offer is held, with ``link_tx_valid`` high, until it is taken. ``link_rx_ready`` is low while the receive FIFO is full.

Resets and the link
  The word counters that find packet boundaries run on ``clk_nav`` and are reset only by ``rst_nav_n``. After ``rst_sys_n`` alone, the receive side discards the rest of the packet that the reset cut. The transmit side holds the word on offer until it is taken, then completes the packet that the reset cut with zero words and a trailer with the abort flag; a packet whose trailer is on offer ends with it. While ``rst_sys_n`` is asserted, ``link_tx_valid`` is high only for the word on offer and those completion words. After ``rst_nav_n`` alone, both sides start at a packet boundary: the receive side waits for a header and the transmit side starts with a new packet, sequence number 0.

Residual chain
--------------

The top streams resource elements from its buffer through trackers 0, 1, 2 and 3 and back into the buffer. Each hop is one cycle from a port register to a port register. The chain has no back-pressure: a word with valid high is taken in every cycle.

Tracker ports
~~~~~~~~~~~~~

========================  ===  =====  ================================================
Port                      Dir  Width  Function
========================  ===  =====  ================================================
``clk_sys``               in   1      System clock
``rst_sys_n``             in   1      System reset, active low
``inst_id``               in   2      Instance number, tied at the top
``res_in_valid``          in   1      Chain word valid
``res_in_data``           in   32     Chain word data
``res_in_tag``            in   16     Chain word tag
``res_out_valid``         out  1      Chain word valid
``res_out_data``          out  32     Chain word data
``res_out_tag``           out  16     Chain word tag
``scan_en``               in   1      Scan shift enable
``test_mode``             in   1      Test mode
``scan_in``               in   2      Scan chain inputs
``scan_out``              out  2      Scan chain outputs
========================  ===  =====  ================================================

Every word that enters ``res_in`` leaves ``res_out`` exactly three cycles later, changed or not, and nothing else leaves. A word is changed only as this section says.

Chain words
~~~~~~~~~~~

``tag[15:14]`` gives the kind of word.

=========  ========  ======================================================================
Kind       Tag bits  Fields
=========  ========  ======================================================================
RE, 00     [13]      Antenna
           [12]      Slot served in this pass
           [11]      0
           [10:0]    Subcarrier 0 to 1199
           data      I in [31:16], Q in [15:0]
control    [13:12]   Instance addressed
01         [11]      Slot addressed
           [10]      Broadcast, for every instance
           [9:6]     Opcode
           [5:0]     Index
           data      Payload
10, 11     all       Reserved. Trackers pass such words unchanged
=========  ========  ======================================================================

=======  ============  ==========  =========================================================================
Opcode   Name          Sent by     Meaning
=======  ============  ==========  =========================================================================
0        PASS_START    top         Broadcast at the start of each pass. Data [4:0] slot number of the radio
                                   frame ns (0 to 19), [7:5] symbol within the slot l (0 to 6), [8] the
                                   pass, [12:9] coast flags, bit i for instance i, [31:16] FFT symbol
                                   counter of the symbol
1        CONFIG        top         Index 0: [31] enable, [24:16] cell ID. Index 1: carrier frequency.
                                   Index 2: timing slope. Writing index 0 restarts the cell with an invalid
                                   grid and cleared loops, taking indexes 1 and 2 as written before it
2        STATE_READ    top         Ask for state word ``index`` (0 to 7) of the cell in the slot addressed
3        STATE_DATA    tracker     Answer to STATE_READ, data is the state word
4        BUSY          tracker     Answer to STATE_READ or MEAS_READ while that slot's loop update is not
                                   yet written. Data is 0. The top asks again
5        STATE_WRITE   top         Write state word ``index``. Writing word 7 marks the grid invalid and
                                   makes the written state active
6        MEAS_READ     top         Ask for measurement word ``index`` (0 to 4) of the cell in the slot
7        MEAS_DATA     tracker     Answer to MEAS_READ
others                             Passed unchanged
=======  ============  ==========  =========================================================================

A tracker answers a read addressed to its ``inst_id`` by replacing the word with the answer, same instance, slot and index, in its place in the stream. Control words that address another instance pass unchanged.

=====  ===================================================================================
Index  Measurement word (MEAS_READ) and state word (STATE_READ, STATE_WRITE)
=====  ===================================================================================
0      [31] enabled, [30] grid valid, [29] coasting, [24:16] cell ID, [15:0] FFT symbol counter
       of the last loop update
1      Timing slope
2      Carrier phase
3      Carrier frequency
4      Pilot power
5      Timing rate (state only)
6      Last phase error (state only)
7      Last timing error (state only)
=====  ===================================================================================

Passes
~~~~~~

A buffered symbol is processed in two passes over the bank that holds it. Pass k carries the PASS_START word and then 2,400 REs, antenna 0 subcarriers 0 to 1199 and antenna 1 subcarriers 0 to 1199, on 2,400 consecutive cycles with slot bit k. In pass k each tracker works on the cell in its slot k. The first RE follows the PASS_START word by 20 cycles. Within a pass the chain carries no other words between its REs.

=======================================================  ======
Step from buffer read to write-back                      Cycles
=======================================================  ======
SRAM read into the register beside the bank              1
Word and half selection into the chain output register   1
Hop into tracker 0                                       1
Each tracker, input register to output register (four)   8
Hops 0 to 1, 1 to 2, 2 to 3 and 3 to top                 4
Second RE of the word arriving                           1
Write into the SRAM                                      1
Total                                                    17
=======================================================  ======

Each bank word holds two REs of one antenna, subcarrier 2j in [31:0] and 2j+1 in [63:32], at word 600 times the antenna plus j. A pass reads word w in cycle 2w after its first read, so reads take the even cycles of the bank and write-backs, 17 cycles after the read, the odd ones. A read never meets a write-back in one bank. The next pass reads its first word 22 cycles after the last read of the previous one, five cycles after that word has been written back, so a pass takes 2,420 cycles and a symbol 4,840. The sequencer keeps the 22-cycle figure, the requirement's bound on read to write-back, so that a longer chain needs no other change. The chain carries control words only in the cycles between passes or when no pass runs. Between two passes there are 20 free cycles, of which the PASS_START word takes one.

Control words and passes
  The sequencer sends CONFIG and STATE_WRITE words only ahead of a pass's PASS_START, never between a PASS_START and the last RE of its pass. A CONFIG word with index 0 discards a loop update of its slot that is still pending, so the new cell starts with cleared loops.

Coasting and grids
  A cell's grid is invalid after CONFIG index 0 or STATE_WRITE word 7. In its next pass on a symbol with pilots in which it does not coast, the cell subtracts nothing and builds its grid, and the grid is valid from then on. A cell coasts in a pass when its coast flag is set: it subtracts with its grid if that is valid, but holds its grid, loops and pilot power. The sequencer sets the coast flag of a position when any enabled position of a lower number had an invalid grid at the start of the symbol. A cell also holds its loops in the pass that builds its grid.

Further tracker rules
  These complete the rules above.

  ==========================================  ==========================================================================
  Case                                        Rule
  ==========================================  ==========================================================================
  Broadcast bit set                           The word addresses every instance, whatever its opcode
  STATE_READ index 8 or more, MEAS_READ 5     Answered as data with the value 0
  or more
  BUSY window                                 From the cycle after a PASS_START of a symbol with pilots that finds the
                                              slot's cell enabled, until that pass's results are written, 50 cycles
                                              after its last RE, whether the loops were updated or not
  First advance after CONFIG index 0          d is 0
  First advance after STATE_WRITE word 7      d counts from the slot's last pass on a symbol with pilots
  CONFIG index 0                              Clears theta, rho, P, the last errors, the update counter and the coast
                                              bit, marks the grid invalid, and loads f and sigma from indexes 1 and 2
                                              (0 when never written)
  STATE_WRITE words 0 to 6                    Written into the live state at once
  Pilot power                                 Updated in every pass in which the cell is enabled and does not coast,
                                              the pass that builds the grid included. The loops, the last errors and
                                              the update counter change only when the grid was valid at the start
  Coasting bit of word 0                      The coast flag of the slot's last pass on a symbol with pilots
  Rounding                                    The quotient 2^30 Im x / (abs(Re x) + abs(Im x)) in q(x) rounds toward
                                              minus infinity, and q is a 32-bit value, -2^31 for Re x < 0 and
                                              Im x = 0. e - e_previous is exact before its shift, and the rotation
                                              table is rounded to nearest
  Estimates                                   Not saturated, since abs(z) stays below 32,764
  RE out of its expected order                Passed unchanged and not used
  ==========================================  ==========================================================================

Reordering
  The sequencer ranks by pilot power against the noise floor of the final residual, which is common to every position. After the last pass of each subframe it takes the lowest enabled position p whose pilot power is more than twice (3 dB) below that of some higher enabled position q, and of those q the one with the most power, the lowest on a tie. When the same pair of cells was found at the end of the previous subframe too, it exchanges them: it reads all eight state words of both positions, retrying after BUSY, and then writes each into the other position. No pass starts while an exchange is in progress, and at most one exchange happens per subframe. An exchange clears the pair found, so another exchange needs a pair found at two more subframe ends. The MEAS packets of a subframe show its positions before its exchange. The noise floor is taken from the write-back of the second pass of a symbol with pilots (l = 0 or 4). That of a symbol in which any enabled cell had an invalid grid at its start is not used.

Where requests meet
-------------------

================================================  =====================================================================
Case                                              Outcome
================================================  =====================================================================
FFT fills a bank while passes run on the other    Both go on. The FFT never writes the bank under passes
Bank handover                                     A bank goes back to the FFT in the cycle after its last write-back
                                                  of pass 1. A symbol that finds no free bank waits with ``fft_ready``
                                                  low
Read and write-back in one bank                   Never in one cycle: reads on even cycles, write-backs on odd ones
A cell move against a pass                        No pass starts during an exchange, and no exchange starts during a
                                                  pass. A pass that is due waits for the exchange to finish
State or measurement read before the loop update  The tracker answers BUSY and the sequencer asks again
CONFIG index 0 while a loop update is pending      The pending update is discarded
CELL packet during a pass                         Applied before the next symbol's first pass. Whether the report of a
                                                  subframe shows a CELL packet that arrives during the subframe's last
                                                  buffered symbol is free; MEAS word 2 names the cell reported
CELL packet and an exchange, both before the      The exchange first. The packet then acts on the cell that the
next symbol's first pass                          exchange moved into its position
Two packets for one position                      The later one wins
MEAS packet due and the FIFO lacks room           Packet skipped whole and counted
SEARCH result and MEAS packet due together        The packet that started first is written whole, then the other
``rst_sys_n`` alone in mid-traffic                The transmit side holds the word on offer until it is taken, then
                                                  completes the cut packet with zero words and a trailer with the abort
                                                  flag; a packet whose trailer is on offer ends with it. The rest of a
                                                  received packet that the reset cut is discarded
``rst_nav_n`` alone in mid-traffic                Both FIFOs are cleared, trackers keep running. A MEAS packet that
                                                  finds no room, or that the reset keeps from being written whole into
                                                  the transmit FIFO, is skipped and counted. Packets already whole in
                                                  the transmit FIFO are lost without being counted
================================================  =====================================================================
