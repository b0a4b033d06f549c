run,date,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001,2026-12-22,tracker,f3904ba,place,-0.045,-0.045,,,,720460,27241,first placement at the plan's 1200 x 1024 um outline; utilization 61.0%
001,2026-12-22,tracker,f3904ba,place,0.305,0.000,,,,719531,27241,same netlist in the derived 1300.80 x 1111.32 um outline; utilization 51.6%
002,2026-12-22,tracker,5c25db0,place,0.494,0.000,,,,719498,27098,platform views; early sign-off passes sdc constrained and exceptions
004,2026-12-22,tracker,f52427f,place,0.537,0.000,,,,713228,26493,TopMetal1 stripes at 37.8 um; vectorless drop 1.67% on VDD (5.75% at 75.6 um)
005,2026-12-22,receiver,53ecbda,synth,0.05,,,,,1596926,33918,trackers as black boxes; estimate of synthesis; early sign-off passes sdc constrained and exceptions
006,2026-12-22,tracker,929b67c,synth,0.09,,,,,648142,25840,synthesis estimate; 2579 registers
006,2026-12-22,receiver,af4186c,synth,0.02,,,,,1505287,25269,synthesis estimate with the trackers as black boxes; 9299 registers
007,2026-12-22,receiver,62cff26,place,-2.210,-1632.930,,903,,645268,29922,920 um column 61.5% used before scan; both modes at once; flow of 4c3213e with the tracker's own views
008,2026-12-22,receiver,62cff26,place,-1.783,-6.976,,56,,644513,30052,1037 um column from cell area; 24-row SRAM strips; no regions (fences tried: 3243 to 9314 tracks); functional mode; column cells only
009,2026-12-22,receiver,af4186c,place,0.218,0.000,,,,641653,29848,functional repair at placement; column 48.6% used; both modes at once -1.972 ns from the reset bypass
009,2026-12-22,receiver,af4186c,groute,-0.521,-3.345,,63,,641653,29848,global route with congestion allowed; functional mode on route estimates
010,2026-12-22,tracker,99b9eb1,cts,0.145,0.000,0.103,,,715750,29034,tree of 447 buffers; skew bound 0.25 ns with 0.15 on purpose; repair at slow and fast with 0.1 ns hold margin; estimates scaled as the sign-off's corners
011,2026-12-22,tracker,99b9eb1,groute,0.479,0.000,0.100,14,,727148,29751,Metal2 cut 40%; 0.3 ns setup margin in repair; overflow against adjusted capacity only
011,2026-12-22,tracker,99b9eb1,route,0.587,0.000,0.031,,0,727148,29751,detailed route 2 s; extraction scaled as the sign-off's corners; fill cells alone
011,2026-12-22,tracker,99b9eb1,signoff,0.721,0.000,0.067,,0,727148,29751,whole run FAIL: bench search run and with it coverage mutants gatesim; record has no row; drc lvs ir slack pass
011,2026-12-22,tracker,1d19dbf,signoff,0.721,0.000,0.067,,0,727148,29751,second whole run on the same layout: FAIL on mutants (23 of 30) and record alone; bench coverage gatesim pass
012,2026-12-22,receiver,a5bbd6e,place,-0.013,-0.025,,,,797988,31763,1.6:1 outline 3792.00 x 2370.00 um; eight scan chains through the trackers with lockup latches; reset tree by clusters; func and shift as scenes; shift +0.300
012,2026-12-22,receiver,a5bbd6e,cts,0.051,0.000,0.100,,,835776,33981,tree builder balanced against the trackers' view insertion; tracker pins 1.153 to 1.239 ns at slow on estimates; 636 hold buffers 1.02%
012,2026-12-22,receiver,a5bbd6e,groute,0.029,0.000,0.101,120,,843150,34785,-0.107 before repair; 281 tracker pin diodes; overflow at the SRAM pin edges (TopMetal1) and strip mouths (Metal3)
012,2026-12-22,receiver,a5bbd6e,route,-0.128,-0.128,0.008,,0,843150,34785,detailed route 11 s; extracted and scaled as the sign-off's corners; fill cells alone
012,2026-12-22,receiver,a5bbd6e,eco,0.100,0.000,0.099,,0,843992,34892,last repair on the extracted wires; 103 hold buffers and two port buffers; 869 hold buffers 1.23%; flat checks pass
013,2026-12-22,tracker,549f51c,signoff,0.707,0.000,0.075,,0,724606,29941,clean rebuild with the same figures as before; whole run SIGNOFF PASS in 21 min; shift +2.241
013,2026-12-22,receiver,b49a45a,signoff,0.082,0.000,0.094,,0,843992,34882,whole run SIGNOFF PASS in 28 min with the tracker black-boxed on its passing report; shift +0.544
013,2026-12-22,receiver,b49a45a,flat,0.081,0.000,0.094,,,,,both levels linked with extracted parasitics; insertion 2.543 and skew 0.598 with derates; least hop hold +0.189 fast
014,2026-12-22,tracker,c449e43,signoff,0.537,0.000,0.069,2,0,727393,30210,outline at 53%: die 1289.28 x 1096.20 um; SRAM pair 7.68 um west of centre; utilization 53.39%; 262 hold buffers
014,2026-12-22,receiver,c449e43,signoff,0.038,0.000,0.086,14,0,850816,34516,die 3779.52 x 2362.20 um derived around the tracker; read-data bands; 120 um SRAM strips
014,2026-12-22,receiver,c449e43,flat,0.456,0.000,0.068,,,,,both levels linked; insertion 2.857 and skew 0.661 with derates; least hop hold +0.182 fast; every budget window met
015,2026-12-23,tracker,0e4100f,signoff,0.537,0.000,0.069,2,0,727393,30210,release 1.0 rebuilt from a clean checkout beside its ECO; every figure as in run 014
015,2026-12-23,receiver,0e4100f,signoff,0.038,0.000,0.086,14,0,850816,34516,release 1.0 rebuilt from a clean checkout beside its ECO; every figure as in run 014
015,2026-12-23,tracker,0e4100f,eco signoff,0.532,0.000,0.069,,0,731002,30600,release 1.1: 39 spare groups; 351 cells added, none moved, 149 nets rerouted; the incremental global route stored no congestion marker, so no overflow was read (run 016 measured the finished layout by a full route of a copy); utilization 53.65%
015,2026-12-23,receiver,0e4100f,eco signoff,0.038,0.000,0.086,,0,858696,35369,release 1.1: release number in STATUS word 4 (53 cells) and 80 spare groups; 757 cells added, none moved, 306 nets rerouted
015,2026-12-23,receiver,0e4100f,flat,0.453,0.000,0.068,,,,,ECO netlists of both levels linked; insertion 2.857 and skew 0.661 with derates; least hop hold +0.182 fast; every budget window met
016,2026-12-23,tracker,862f1de,signoff,0.537,0.000,0.069,6,0,727393,30210,release 1.0 rebuilt from a clean checkout beside 1.1 and 1.2; every figure as in run 015; overflow by a full route of a copy of the finished layout
016,2026-12-23,receiver,862f1de,signoff,0.038,0.000,0.086,23,0,850816,34516,release 1.0 rebuilt from a clean checkout; every figure as in run 015; overflow by a full route of a copy of the finished layout
016,2026-12-23,tracker,862f1de,eco signoff,0.532,0.000,0.069,8,0,731002,30600,release 1.1 rebuilt; every figure as in run 015; overflow by a full route of a copy of the finished layout
016,2026-12-23,receiver,862f1de,eco signoff,0.038,0.000,0.086,24,0,858696,35369,release 1.1 rebuilt; every figure as in run 015; overflow by a full route of a copy of the finished layout
016,2026-12-23,receiver,862f1de,metal signoff,0.038,0.000,0.086,27,0,858696,35369,release 1.2 in metal on 1.1: capacity and minor number 2 in STATUS word 4; spare NOR and inverter of groups 76 and 69 and the release bits' tie nets traded; 0 cells added moved removed or resized; 11 nets rerouted on Metal2 to Metal5 and Via1 to Via4
016,2026-12-23,receiver,862f1de,flat,0.453,0.000,0.068,,,,,netlists of 1.2 with the trackers of 1.1 linked; every figure as for 1.1; insertion 2.857 and skew 0.661 with derates; least hop hold +0.182 fast
017,2026-12-23,both,4bf5f38,signoff,,,,,0,,,make signoff on a clean checkout of 4bf5f38 on the fixed makefiles: exit 0 in 3 h 07 min; SIGNOFF PASS at all five configurations; runs/signoff.csv unchanged from run 016
018,2026-12-23,tracker,8354649,signoff,0.706,0.000,0.072,,0,423858,24643,release 2.0: 21 new clock gates; 7.39 mW against 11.74; SIGNOFF PASS (tracker_2)
018,2026-12-23,receiver,274c992,signoff,0.166,0.000,0.072,,0,863591,25334,release 2.0: 35 new clock gates in the outline and pins of 1.2; 52.55 mW against 83.68; SIGNOFF FAIL on gatesim from one power-up state (pending)
018,2026-12-23,receiver,274c992,flat,0.410,0.000,0.071,,,,,netlists of 2.0; least hop hold +0.235 fast; insertion 2.977 and skew 0.555 with derates
019,2026-12-24,tracker,5cb018e,signoff,0.782,0.000,0.055,,0,425880,24782,release 2.0 with the reset term in ten tracker gates; 7.36 mW against 11.74; SIGNOFF PASS (tracker_2)
019,2026-12-24,receiver,5cb018e,signoff,0.130,0.000,0.085,,0,865800,25334,release 2.0; 52.82 mW against 83.68; every gate-level run passes; SIGNOFF PASS (receiver_2)
019,2026-12-24,receiver,62198c6,flat,0.190,0.000,0.081,,,,,netlists of 2.0; least hop hold +0.227 fast; insertion 2.837 and skew 0.676 with derates; every window of the 2.0 clock budget holds
020,2026-12-24,both,e862b8e,signoff,,,,,0,,,make signoff-1x in the main build: exit 0 in 2 h 58 min; SIGNOFF PASS at all five configurations of 1.x; runs/signoff.csv unchanged; proofs of 2.0 against 1.2 with the release edge excluded end without an answer at both levels
021,2026-12-24,tracker,0e263a2,signoff,0.800,0.000,0.046,,0,434485,24782,clock-tree plan's trial: tree of 1x to 4x buffers at 1.38 mW against 1.97; 6.90 mW against 7.36; SIGNOFF PASS (tracker_2_tree); not taken into the release
021,2026-12-24,receiver,b6dbcfa,signoff,0.455,0.000,0.082,,0,863992,25334,clock-tree plan's trial with four tracker_2_tree; 51.08 mW against 52.82; SIGNOFF PASS (receiver_2_tree); not taken into the release
021,2026-12-24,receiver,b6dbcfa,flat,0.445,0.000,0.054,,,,,trial's netlists; least hop hold +0.139 fast; insertion 2.832 and skew 0.684 with derates; 41 rows of the 2.0 clock budget fail
022,2026-12-25,tracker,10697cb,signoff,0.589,0.000,0.069,,0,464223,26996,release 2.1: the timing loop's mend (grid ramp term q(G) / 16); 8.04 mW against 7.36; utilization 56.11%; SIGNOFF PASS (tracker_2)
022,2026-12-25,receiver,10697cb,signoff,0.073,0.000,0.094,,0,865933,25721,release 2.1: the mends at the ports; 55.38 mW against 52.82; SIGNOFF PASS (receiver_2)
022,2026-12-25,receiver,10697cb,flat,0.337,0.000,0.080,,,,,netlists of 2.1; least hop hold +0.175 fast; insertion 2.696 and skew 0.729 with derates; every window of the 2.1 clock budget holds, the 2.0 budget fails
023,2026-12-25,tracker,ed3576b,signoff,0.350,0.000,0.093,,0,473738,27376,release 2.2: the timing error only from a coherent grid ramp (4 |G| >= 7 S); 8.18 mW against 8.04; utilization 56.81%; SIGNOFF PASS (tracker_2) from a clean checkout (make signoff)
023,2026-12-25,receiver,ed3576b,signoff,0.188,0.000,0.089,,0,869704,25411,release 2.2: release number only; 55.88 mW against 55.38; SIGNOFF PASS (receiver_2) from a clean checkout (make signoff)
023,2026-12-25,receiver,6d9fa9f,flat,0.288,0.000,0.089,,,,,netlists of 2.2; least hop hold +0.167 fast; insertion 2.978 and skew 0.591 with derates; every window of the 2.2 clock budget holds, the 2.1 budget fails in 48 rows
024,2026-12-25,tracker,3e6e303,signoff,0.597,0.000,0.064,,0,462184,26829,release 2.3: the ramp term without quadrant steps, weighed by a clean ramp and limited; 7.84 mW against 8.18; utilization 55.96%; SIGNOFF PASS (tracker_2) in the main build
024,2026-12-25,receiver,86f379e,signoff,0.319,0.000,0.074,,0,865766,25760,release 2.3: release number only, SRAM nets of a stack split in the ECO stage; 54.78 mW against 55.88; SIGNOFF PASS (receiver_2) in the main build
024,2026-12-25,receiver,86f379e,flat,0.358,0.000,0.074,,,,,netlists of 2.3; least hop hold +0.211 fast; insertion 3.035 and skew 0.604 with derates; every window of the 2.3 clock budget holds, the 2.2 budget fails in 19 rows
025,2026-12-26,tracker,3e6e303,signoff,0.597,0.000,0.064,,0,462184,26829,release 2.3 with the bench of e0d3a31 (search run repeats the ALIGN before its restart); the layout of run 024; SIGNOFF PASS (tracker_2) in the main build
025,2026-12-26,receiver,e0d3a31,signoff,0.498,0.000,0.088,,0,870547,25760,first mend (6713da8): TopMetal2 pair above the trackers at the grid stage; placement and tree anew; SIGNOFF PASS (receiver_2) but 19 of 64 windows of the 2.3 clock budget fail; replaced
025,2026-12-26,receiver,abb1970,signoff,0.319,0.000,0.074,,0,865766,25760,release 2.3: the layout of run 024 with the straps above the trackers drawn again in the finish stage (TM2.bR); 54.78 mW; SIGNOFF PASS (receiver_2) in the main build
025,2026-12-26,receiver,abb1970,flat,0.358,0.000,0.074,,,,,insertion 3.035 and skew 0.604 with derates; every window of the 2.3 clock budget holds
