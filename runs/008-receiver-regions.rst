Regions in the receiver's column
================================

The chain's issue and write-back registers were meant to sit on the column's west side at the central channel, and the FFT ingest in the south band. Without regions the placer put the issue registers 500 um north of the channel and the ingest's registers at the north end of the column, 1,900 um from the ``fft_*`` pins.

Regions in this placer are fences: their members stay inside and every other cell outside. Four placements of the same netlist in the 1,037 um column compared them. The first had SRAM strips of 16 rows, the others of 24.

=====================================================  ==============  ==============  ===========
Regions                                                Setup, func     Overflow        Die above
                                                       (ns)            (tracks)        100%
=====================================================  ==============  ==============  ===========
Chain registers in 282 x 360 um, ingest in the band    -1.458          4,842           0.1%
Both, with the logic ahead of the chain registers      -0.110          9,314           1.8%
Chain registers alone in 282 x 600 um                  -1.769          3,243           0.6%
None                                                   -1.783          56              0.0%
=====================================================  ==============  ==============  ===========

The fence on the ingest took the whole south band and pushed ``cell_search`` out of it, up the column. A fence that also held the word selection gathered the 384 bits of read data from the three SRAM strips at the channel, and the west strip overflowed vertically, by up to 916 tracks in one square of 100 um at its lower end. A fence on the registers alone left the selection outside and lengthened its paths. In the first placement at 920 um the worst congestion lay over the SRAMs' east ends, where read data crossed upright on TopMetal1. It was gone once the column was wider, the strips had 24 rows in place of 16 and the reserve on Metal2 was the tracker's 0.4 in place of 0.65. These runs do not separate the three.

The flow uses no regions. The setup misses without them were of sizing, not of distance: repair in functional mode took the worst path, through the word selection to ``res_out_data``, from -1.783 ns to +0.163 ns with 91 buffers and no added area (run 009). The chain's write-back registers settle beside ``u_tracker_3``'s ``res_out`` pins without help.
