Power stripe pitch of the tracker
=================================

A vectorless analysis of the placed tracker's grid, with an activity of 0.2 at the inputs and the clock at 122.88 MHz, gave a worst static drop far above the tracker's share of 1.5%:

::

    Total power      : 7.10e-02 W
    Average IR drop  : 5.27e-04 V
    Worstcase IR drop: 6.21e-02 V
    Percentage drop  : 5.75 %

The worst nodes lie in a few rows east of the SRAMs (x 1,226 to 1,255 um, y 310 um), on Metal1 rails that the TopMetal1 stripes feed every 75.6 um. The cells there are XOR gates to which the estimate gives about 0.1 mW each, which is far above their share of the tracker's power, so the figure overstates the drop. The rails and their via stacks were checked and are whole.

Halving the stripe pitch to 37.8 um quarters the rails' part of the drop, for 17% of TopMetal1 under stripes. Placement did not suffer.

==============================  ==============  ==============
Figure                          75.6 um pitch   37.8 um pitch
==============================  ==============  ==============
Worst drop on VDD, vectorless   5.75%           1.67%
Mean drop on VDD                0.05%           0.005%
Worst setup slack, placed       +0.494 ns       +0.537 ns
==============================  ==============  ==============

The second column was taken on a later RTL (26,493 cells against 27,098, 39 mW by the same estimate), so it mixes the grid's effect with the RTL's. The drop is not signed off: the sign-off's analysis with the workload's activity on the routed tracker decides, and the estimate shows that the grid leaves little margin only where the vectorless power is concentrated.
