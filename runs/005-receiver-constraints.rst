Receiver constraints on the first synthesis
===========================================

The receiver was synthesized with the four trackers as black boxes: 33,918 cells and 1,596,926 um2 with its six SRAMs. The first run missed the clock by far at an end without a clock:

::

    the clock of 8.14 ns is missed by 2.09 ns, at ends without a clock
    the latest path runs from test_mode to u_tracker_0/rst_sys_n

The bound of 3.0 ns on the reset to the tracker pins took every path to those pins, and in the layout flow's reading, where ``test_mode`` is free, that includes ``test_mode``'s path through the reset multiplexer, which starts at its input delay of 4.07 ns. The bound now starts at the top's reset synchronizer, which is the path it is meant for. The second run met the clock with 0.05 ns to spare by synthesis's estimate.

An early sign-off on the synthesized netlist then failed sdc on ports that have a delay but no budget in one mode:

::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: fft_data[0], fft_data[10], fft_data[11] and 42 more: no [[timing.port]] gives input_ns

The specification's limits give the stream and link budgets for ``func`` and the scan budget for ``shift`` only, while the sign-off asks every port for a delay in every mode. ``signoff/receiver.ports.toml`` gives each port the same budget in the other mode. With it the early run passed sdc (21 of 21), constrained (12 of 12) and exceptions (3 of 3). It was made with a design description of its own, as the project's had not been written, and without Liberty for the tracker, so paths into the trackers were not judged.
