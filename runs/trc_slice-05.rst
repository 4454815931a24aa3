trc_slice-05: routing, fill and GDS
===================================

State: the clock-tree database of trc_slice-04, routed on M2 to M6 by the
stock ORFS steps, filled, and streamed to GDS with ``GDS_ALLOW_EMPTY = fake.*``.

Global route
------------

Global routing closed without overflow on its first pass::

    M2              195381         77897           39.87%             0 /  0 /  0
    M3              285254        132955           46.61%             0 /  0 /  0
    M6              151932           486            0.32%             0 /  0 /  0
    Total          1073867        264162           24.60%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 203195 um

Repair after global routing found 13 setup endpoints and fixed them by
resizing 11 cells (WNS -3.2 ps to +3.8 ps), and added 6 hold buffers. No
antenna violations were reported. The result was judged good enough to go on
to detailed routing.

Detailed route
--------------

The router converged in five passes::

    [INFO DRT-0199]   Number of violations = 9793.
    [INFO DRT-0199]   Number of violations = 1661.
    [INFO DRT-0199]   Number of violations = 1168.
    [INFO DRT-0199]   Number of violations = 41.
    [INFO DRT-0199]   Number of violations = 0.

It took 38 min 44 s (peak 11.9 GB) on 8 threads, on a machine that was also
routing the top. The total wire length was 152,334 um with 300,323 vias.

=============================  ==============  ==============
Figure                         global route    final
=============================  ==============  ==============
overflow                       0               
router violations                              0
setup WNS (ps)                 +3.8 (flow)     +23.7 (sign-off)
hold WNS (ps)                  +15.0 (flow)    +2.7 (sign-off)
cell area (um2)                                4,390.5
utilization                                    61.8%
=============================  ==============  ==============

The final report of the flow gave 0.54% of static drop on VDD with its own
default sources. Sign-off figures are in trc_slice-06.

Runtimes: global route 3 min 10 s, detailed route 38 min 44 s, fill and
final report with GDS 1 min 46 s.
