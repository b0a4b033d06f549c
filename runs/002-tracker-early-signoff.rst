Early sign-off of the placed tracker
====================================

The early sign-off was run on the placed tracker's DEF, with a design description that lists the tracker's RTL, in both modes. It first could not read the DEF:

::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The sign-off reads the flow platform's technology LEF, whose via rules and TopMetal1 pitch differ from the kit's copy that the flow had used. Synthesis, the layout stages, the check and the proof now read the platform's LEF and Liberty files alone.

The next run failed sdc and exceptions:

::

    fail input_delay/func: scan_in[0], scan_in[1]: no [[timing.port]] gives input_ns
    fail input_delay/shift: inst_id[0], inst_id[1], res_in_data[0] and 48 more: no [[timing.port]] gives input_ns
    fail reasons: 4 of 6 exceptions have no reason: set_case_analysis at constraints/tracker.sdc:18, ...

A trial without the chain delays in ``shift`` and the scan delays in ``func`` failed constrained instead, so every port needs a delay in every mode and a budget for it. The budget entries now cover both modes, and each case analysis has its reason.

=============  ==============  =============
Check          Before          After
=============  ==============  =============
sdc            16 of 20        20 of 20
constrained    19 of 19        19 of 19
exceptions     2 of 3          3 of 3
=============  ==============  =============

The run ended SIGNOFF PARTIAL, the best verdict of an early run. It was made with a design description of its own, since the project's had not been written; the configuration that CI runs must be checked again once it exists.
