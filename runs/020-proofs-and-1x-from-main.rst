Release 2.0 proofs against 1.2, the tracker's own bench, and 1.x signed off from main
=====================================================================================

No layout changed in this run. It looks again at the proofs of 2.0 against the RTL of 1.2, adds a bench at the tracker's own ports for rules that no port of the receiver shows, and signs off releases 1.0, 1.1 and 1.2 again from main with ``make signoff-1x``.

Proofs against 1.2
------------------

The tracker's proof of run 019 ended NOT-EQUIVALENT at ``res_out_data[0]`` with no run that shows the difference. The cause is the edge at which the reset ends. The tracker's reset is released at a clock edge by its synchronizer, and by default the checker lets that edge load a register whose clear ends with it. A gate that the reset holds open then loads the registers behind it at that edge, which the sign-off's removal check rules out. In run 019 the least removal slack in ``func`` is +0.387 ns in the tracker and +0.148 ns at the top, both at the fast corner. With the release edge excluded the same proof ends without an answer:

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
    name the reset, which may be rst_sys_n=0

Five proofs by hand with a declared reset of four cycles used up an hour each, three with the checker's default and two with the release edge excluded. The proof was then split in two steps, each with its own target:

==============================================  ============================================  ==========
Golden                                          Candidate                                     Result
==============================================  ============================================  ==========
RTL of 1.2                                      netlist of 2.0, whole                         no answer, 9 min
RTL of 1.2                                      netlist of 2.0 without the ten reset terms    EQUIVALENT, 35 s
netlist of 2.0 without the ten reset terms      netlist of 2.0                                no answer, 1 min
RTL of 1.2 (receiver)                           netlist of 2.0 (receiver)                     no answer, 12 min
==============================================  ============================================  ==========

The netlist without the terms is the synthesized RTL of run 018, equal to the byte. The second step names the inputs of the ten gates as the only points that differ, and the gates' registers by reset pin (``gate_resets.tsv``) give the reason why the difference cannot reach a port: behind eight gates the reset clears all registers, and the NCO advance gates hold 32 registers each without a reset, which are loaded again before they are read (*Release 2.0*, section *Equivalence with release 1.2*). That argument is not machine-checked. The receiver's proof names 407 points that it could not match, the issue stage's access and held words among them, and leaves 384 points on the buffer's new read flags uncompared, as in run 018. Two proofs by hand tried the reset as synchronous (``clears: at_edge``): the checker refuses it with a golden at word level, and with the RTL of 1.2 synthesized as the golden it ended without an answer after 2 minutes, naming the timing NCO's ``rate_shift`` among the points that differ.

Tracker bench
-------------

The reasons for the thirteen surviving mutants of run 019 were worked out by reading the RTL and the bench (*Verification*, section *Mutants of release 2.0*). None changes a port of the receiver, but six could show at a tracker's own ports, and survivor 112 showed that the coast flag of state word 0 reaches no port of the receiver at all. ``make tracker-bench`` is a directed bench of one tracker that checks five documented rules at its ports in 24 checks and 4,800 RE comparisons (about 5 s), and ``make tracker-bench-bad`` applies survivors 112, 8, 30, 90 and 100 as patches and sees each fail the bench on its own message (about 25 s). The RTL of 2.0 passes every check. Survivor 20 of the receiver shows only after a pass cut short by the next PASS_START, which the documents leave undefined, and has no test.

Releases 1.x
------------

``make signoff-1x`` ran in the main build on the sources of e862b8e for releases 1.0 to 1.2 (no source of 1.x changed after it). Since the flow's tool include had changed, it rebuilt the layouts of 1.0, 1.1 and 1.2 from synthesis. It exited with status 0 after 2 h 58 min (``/usr/bin/time``: 108,479 s of user time, 7.3 GB of resident memory at most), with the proofs of 2.0 and two bench runs sharing the machine.

==================  ==========  =======  ==========  ===========  ==========
Configuration       Release     Checks   Power (mW)  Setup (ns)   Hold (ns)
==================  ==========  =======  ==========  ===========  ==========
``tracker``         1.0         29       11.736      +0.537       +0.069
``tracker_eco``     1.1         30       11.736      +0.532       +0.069
``receiver``        1.0         30       83.678      +0.038       +0.086
``receiver_eco``    1.1         31       83.682      +0.038       +0.086
``receiver_metal``  1.2         31       83.682      +0.038       +0.086
==================  ==========  =======  ==========  ===========  ==========

All five gave SIGNOFF PASS, and each of the 16 figures recorded for each configuration in ``runs/signoff.csv`` came out equal, so the file is unchanged from run 016. The checks beside the sign-off passed on all three releases, the scan shift passed every chain, the strict antenna deck found no marker in 31 rules on the assembled GDS of 1.1 and of 1.2, and the hand-off of 1.2 was written.

Not checked
-----------

``make signoff``    of          2.0      as          a            whole
