Baseline of release 1.2: make signoff on the fixed makefiles, exit 0
=====================================================================

``make signoff`` ran on a clean checkout of 4bf5f38, the landing of release 1.2, into an empty build folder, before any change of release 2.0. It is the first full run on the makefiles as fixed in f6ca6ed, whose antenna decks each check the digests with a temporary file of their own. It exited with status 0 after 3 h 07 min (``/usr/bin/time``: 101,788 s of user time, 7.1 GB of resident memory at most), longer than the 145 minutes of run 016 because other runs shared the machine.

An earlier attempt at the same commit lost the sign-off of ``receiver_metal`` after about two hours, when the kernel ran out of memory with other runs on the machine, and was stopped. It gave no result and is not counted.

Results
-------

All five configurations gave SIGNOFF PASS: ``tracker`` (29 passed), ``tracker_eco`` (30), ``receiver`` (30), ``receiver_eco`` (31) and ``receiver_metal`` (31). ``--record`` wrote every figure of the five runs to ``runs/signoff.csv`` and the file came out byte for byte as committed from run 016, so every recorded figure of 1.0, 1.1 and 1.2 repeats exactly. The checks beside the sign-off passed on all three releases, the scan shift passed every chain of every release (tracker chains of 1,290 and 1,289 flops, receiver chains of 2,442 and 2,441), the strict antenna deck found no marker in 31 rules on the assembled GDS of 1.1 and of 1.2, and the hand-off of 1.2 was written.

Power of release 1.2
--------------------

``scripts/power_report.py`` on this run's ``power/instances.tsv`` gives the tables of *Power*, section *Release 1.2*, to the last digit of run 016: the tracker 11.736 mW (sequential 6.068, clock 2.726, combinational 2.808, SRAMs 0.134) and the receiver's own logic 36.737 mW (sequential 17.054, clock 7.305, combinational 4.191, SRAMs 8.188), 83.68 mW with its four trackers. The clock trees hold 460 buffers and inverters and 27 gates in the tracker and 1,631 and 60 at the top. 1,044 of the tracker's 2,581 registers and 2,882 of the top's 9,300 are clocked in every cycle.

Not checked
-----------

The run repeats run 016's checks and leaves out what that run left out (*Release 1.2*, *Release 1.1*).
