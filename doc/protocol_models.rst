Protocol models
===============

Two Murphi models check the rules of *Receiver interface* where requests meet, before the RTL of ``sequencer`` and ``residual_buffer`` is written. Model A follows the chain messages of a cell move between two tracker positions. Model B follows the buffer pipeline cycle by cycle. Both are checked exhaustively with rumur, which emits a C verifier that is compiled with ``cc -O2 -mcx16`` and run on two threads. ``make model`` runs them and ``make model-broken`` runs the deliberately broken variants, each of which must stop on a property. Both targets are in ``model/model.mk`` and also run standalone with ``make -f model/model.mk``. Logs go to ``build/model/``.

Model A, cell move
------------------

The model has the top's sequencer, two tracker positions, cell states of two words instead of eight, and the chain as an ordered channel of depth two on each hop, from the top through the trackers and back. It runs in two arrangements, two instances with one slot each (``cell_move``) and one instance with two slots (``cell_move_slots``). A pass is a PASS_START word and one word that stands for its 2,400 REs. After a pass on a symbol with pilots the tracker may leave the slot's loop update pending, and answers STATE_READ of that slot with BUSY until the update is written. An exchange reads both words of both positions, asks again after each BUSY, and then writes each position's words into the other. CONFIG index 0 may reach a position between exchanges and puts a new cell there. Every message that a tracker or the top does not expect in its current state is an error.

The model keeps an owner for each state word. A STATE_DATA answer moves ownership from the slot to the answer and then to the top, and a STATE_WRITE moves it back into a slot.

======================================================================  =====================================================
Property                                                                How it is checked
======================================================================  =====================================================
Each state word has one owner, a slot, a chain word or the top          Invariant, at most one copy of each word
No state word lost                                                      Invariant, a cell that exists has every word once
No cell owned by two positions                                          Invariant
No cell tracked while its state is in flight                            Assertion when PASS_START reaches the slot
A loop update is written only into the state of the cell that made it   Assertion when the update is written
The grid is invalid after the move                                      Invariant, a valid grid belongs to its slot's cell
The state is made active only when all its words are written            Assertion on STATE_WRITE of the last word
Unexpected messages                                                     Assertions in the tracker and in the top
No deadlock, and an exchange can always finish                          Deadlock check, liveness property
======================================================================  =====================================================

Model B, buffer pipeline
------------------------

One rule of the model is one cycle of ``clk_sys``. The FFT side offers a word or a gap in every cycle, may break a symbol with a wrong word or an early symbol start, and may deliver an ALIGN at any time. Whether a symbol is buffered is chosen at its start. The ingest writes a bank word in the cycle after its second RE is taken. Each bank is scaled down to 12 words of two REs. With three or four words the reads of a pass would end before the first write-back, 17 cycles after the first read, and the odd-cycle rule would never be exercised. The latency keeps its real value and is built from the stages of the latency table in *Receiver interface*, section *Passes*: the read register, which holds the word for both halves, the chain output register, 13 chain stages, the register that pairs the two REs and the SRAM write. The model derives the write-back 17 cycles after the read from these stages rather than taking it as given.

The sequencer issues PASS_START 18 cycles before the first read, so that the first RE leaves the chain output register 20 cycles after it. Pass 1 reads its first word exactly 22 cycles after the last read of pass 0. The first pass of the next symbol starts no earlier and may be delayed by any number of cycles, which stands for exchanges, CONFIG words and measurement reads. It starts only on a bank that holds a whole symbol, the oldest one first. A bank goes back to the FFT in the cycle after its last write-back of pass 1, and ``fft_ready`` is low while a symbol to be buffered finds no free bank.

======================================================================  =====================================================
Property                                                                How it is checked
======================================================================  =====================================================
A read and a write never hit one bank in one cycle                      Assertion on every bank port access
No read of a word before its FFT write or its previous pass's write     Assertion on every read, from a per-word record
The FFT never writes a bank under passes                                Assertions on ingest writes and bank takeover
Every buffered symbol gets both passes                                  Assertion at takeover, liveness property
The two REs of a word reach the top in order                            Assertion at the pairing register
PASS_START never meets an RE in the chain output register               Assertion
No deadlock                                                             Deadlock check
======================================================================  =====================================================

Cover points show that the interesting cases are reached: the FFT filling a bank while passes run on the other, a symbol waiting for a free bank, reads and write-backs of one bank overlapping, and one bank waiting while the other is under passes.

Results
-------

All runs use rumur 2025.02.02 with two threads.

===================  ==========================================  ======  =======  =========  =========
Run                  Size                                        Result  States   Rules      Time
===================  ==========================================  ======  =======  =========  =========
``cell_move``        2 instances of 1 slot, 2 words, depth 2     Pass    37,004   129,216    2 s
``cell_move_slots``  1 instance of 2 slots, 2 words, depth 2     Pass    7,167    20,433     below 1 s
``buffer_pipeline``  2 banks of 12 words, latency 17, gap 22     Pass    47,251   1,482,064  4 s
===================  ==========================================  ======  =======  =========  =========

Each broken variant sets the constant ``BROKEN`` in its model and must fail.

===============================  =============================================================  ==============================================================
Variant                          Broken rule                                                    Stopped by
===============================  =============================================================  ==============================================================
``cell_move_broken1``            The top takes BUSY as the data                                 STATE_WRITE over a pending loop update
``cell_move_broken2``            The tracker answers a read while its loop update is pending    Loop update written into a state that was read out
``cell_move_broken3``            A pass starts between the reads and the writes                 Cell tracked while its state is in flight
``cell_move_broken4``            The last state word is written first                           State made active before all its words were written
``cell_move_broken5``            CONFIG index 0 leaves a pending loop update in place           Loop update of a replaced cell
``cell_move_broken6``            STATE_WRITE of the last word leaves the grid valid             A valid grid belongs to the cell in its slot
``buffer_pipeline_broken1``      Trackers take 7 cycles, write-back 16 cycles after the read    Two accesses to one bank in one cycle
``buffer_pipeline_broken2``      The next pass reads 21 cycles after the last read              PASS_START meets an RE in the chain output register
``buffer_pipeline_broken3``      The bank goes back to the FFT after the last read of pass 1    Write-back into a bank not under passes
``buffer_pipeline_broken4``      The first pass starts while the FFT still fills the bank       Read of a word before its write
===============================  =============================================================  ==============================================================

Findings
--------

CONFIG against a pending loop update
  The loop update of a slot is written up to 64 cycles after its pass's last RE, and the tracker answers only reads with BUSY. A CELL packet takes effect before the next symbol's first pass, which may follow pass 1 of the previous symbol by 22 cycles. CONFIG index 0 for a slot-1 position can therefore reach the tracker while that slot's update is pending, and the update then lands on the new cell, which must start with cleared loops. *Receiver interface* does not say what happens. The models assume that CONFIG index 0 discards a pending loop update of its slot, and ``cell_move_broken5`` is the model with the documented rules alone. Either that rule or a sequencer rule that holds CONFIG until 64 cycles after the slot's last RE had to be added to section *Residual chain*. The interface adopts the first: CONFIG index 0 discards a pending loop update, and the sequencer sends CONFIG without waiting for the update.

Control words and PASS_START
  PASS_START is 20 cycles ahead of the first RE, so when passes follow each other it takes the first free cycle and the other 19 free cycles come after it. The interface does not say whether a tracker applies a CONFIG or STATE_WRITE that arrives between PASS_START and the first RE to that pass. Model A assumes that the sequencer sends such words before the PASS_START of the pass that they precede, delaying a first pass when it must.

Decisions
---------

These were needed to write the models and are binding on the RTL unless the interface says otherwise.

* A slot answers BUSY from the cycle in which the last RE of its pass leaves the tracker, since a STATE_READ may follow that RE directly in the chain.
* The exchange writes only after every read has been answered with data. It writes each position's words in index order, word 7 last, and ends with the last STATE_WRITE sent. The next PASS_START may follow that word directly, since the chain keeps order.
* A slot's pending update is written before the next pass on that slot, since 64 cycles are far less than the 2,420 of a pass. Model A holds PASS_START at a tracker until then.
* The ingest writes a bank word in the cycle after its second RE, the earliest of which is two cycles after the bank goes back to the FFT.
* The first pass of a symbol starts only on a bank that holds the whole symbol, and banks are passed in the order in which they were filled.

Limits
------

Model A leaves out MEAS_READ, whose BUSY rule is the same as STATE_READ's and which moves no ownership, CONFIG indexes 1 and 2, which only stage values for index 0, and the disabled state of a position. It models one pair of positions, two state words and a chain depth of two per hop. Model B leaves out reset and words that are not a symbol start arriving after a complete symbol, on which *Receiver interface* says nothing. It uses 12 of the 1,200 bank words. With the stated schedule the margin between a word's write-back and its next read is 2N - 1 cycles for a bank of N words, so the real bank has more margin than the model.

Test cases from the counterexamples
-----------------------------------

=====  =================  ==================================================================================================
Case   Level              Stimulus and expected result
=====  =================  ==================================================================================================
M1     tracker            Pass with pilots on a valid, non-coasting cell, then STATE_READ of that slot in the cycle after
                          the last RE. Expect BUSY until the update is written, then STATE_DATA with the updated value
M2     tracker            As M1, but CONFIG index 0 for the slot within 64 cycles of the last RE. Expect state words 1 to 7
                          as CONFIG left them, not the old cell's update
M3     tracker            STATE_WRITE of words 0 to 7 into a slot with a valid grid, then a pass with pilots. Expect the
                          residual unchanged in that pass (grid invalid), the loops held, and the grid valid afterwards
M4     receiver           Exchange of two positions right after the last pass of a subframe, with a symbol already buffered.
                          Expect no PASS_START between the first STATE_READ and the last STATE_WRITE, every BUSY followed by
                          a new STATE_READ, word 7 written last to each position, and MEAS packets showing the two cells
                          swapped with their grids invalid
M5     receiver           Chain order around back-to-back passes. Expect PASS_START in the cycle after the last RE of the
                          previous pass and the first RE 20 cycles after PASS_START
B1     residual_buffer    Full passes with the bank SRAM ports monitored. Expect reads only on even and write-backs only on
                          odd cycles from the pass's first read, each write-back 17 cycles after its read
B2     residual_buffer    Two buffered symbols delivered without gaps, then the start of a third. Expect ``fft_ready`` low on
                          its first word until the cycle after the last write-back of pass 1 of the first bank, and the word
                          taken in that cycle
B3     residual_buffer    A buffered symbol broken by a wrong word and by an early symbol start. Expect the bank freed, the
                          dropped count incremented, the receiver unaligned, and no pass on the broken symbol
B4     residual_buffer    A symbol delivered with long gaps. Expect the first pass to start only after its last word is
                          written
=====  =================  ==================================================================================================

Reference model
---------------

The Python model in ``model/`` follows *Receiver specification* and *Receiver interface* and nothing else. ``sequences.py`` holds the CRS Gold sequence, the pilots and their subcarriers and the PSS and SSS sequences, ``tracker.py`` the per-pilot arithmetic, the loop update, the coast flags and the reorder rule, ``packets.py`` the packets of both directions with the malformed rules, and ``search.py`` the cell search. ``make model-test`` runs its self-tests as plain scripts, and ``make vectors`` writes the vectors below with ``python3 model/vectors.py``. One self-test fails when a committed vector differs from what the generator writes.

==========================  =====================================================================================
File in ``tests/cases``     Content
==========================  =====================================================================================
``search_stream.hex``       24,000 samples at 1.92 Msps for ``$readmemh``, one a line as eight hex digits, I in the
                            upper four and Q in the lower four, 16-bit two's complement. Cell 301 (group 100,
                            sector 1) with its PSS starting at sample 1,234 + 9,600 k and the SSS of subframe 0 for
                            even k and of subframe 5 for odd k, in Gaussian noise
``search_expected.txt``     The SEARCH_RESULT fields for a search whose window starts at the file's first sample,
                            one ``name value`` pair a line
``crs_pilots.txt``          For cells 0, 1, 301 and 503, slots 0, 1, 10 and 19, symbols 0 and 4 and pilots 0 to 7
                            and 199: c_init in hex, the subcarriers of ports 0 and 1, c(2m') and c(2m'+1)
==========================  =====================================================================================

Lines of these files that start with ``//`` or ``#`` are comments. The secondary metric in ``search_expected.txt`` is that of an exact transform, whose scale the documents leave to the design, so only the other fields are register values.

The documents leave the following open, and the model takes the interpretation given.

==========================================================  ===========================================================
Point                                                       Interpretation in the model
==========================================================  ===========================================================
Despread, estimates and the grid beyond 16 bits             Wrapped to 16 bits
Division in the pseudo-angle                                Rounded toward minus infinity
Pilot power in the pass that builds a grid                  Updated with the estimates, in every pass that does not
                                                            coast, while the loops are held
First NCO advance after CONFIG index 0                      None, the counter is only recorded
Positions that the reorder rule and the coast flags count   Enabled positions only
"The same pair of cells" in the reorder rule                The same two cell IDs in the same order
Half-frame bit of SEARCH_RESULT                             The half-frame of the SSS tested, 9,600 samples after the
                                                            sample counter that the packet reports
Malformed count for words skipped before a header           One for each run of skipped words
==========================================================  ===========================================================

The search's threshold, 4,096 times the peak against the sum of the 28,800 metrics, asks for a peak about 7 times the mean metric, above the 3.5 to 5 times that noise alone reaches, so a search on noise alone finds no cell. In ``search_stream.hex`` the planted cell's peak is 13 times the mean metric, and 4,096 times the peak is 1.85 times the sum.
