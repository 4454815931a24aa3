trc_top-07: the top rebuilt with the fixes of trc_top-06
========================================================

State: commit 89cf3e2, RTL of a2866d4, the top built from synthesis to GDS on
the views and GDS of trc_slice-09 (``make finish-trc_top``, 10 threads, in a
second work tree, then copied into ``build/trc_top``).

The tree
--------

The four slice branches now meet the top's mean at FF::

    clock: u_slice_1 delayed by 5 buffers, registers at 268.0 against 267.8 for the top at FF

The merge of the phase gates' clones is back, each clock mux has a
``test_mode`` buffer beside it, and eleven registers far from their clock
driver got a buffer of their own. Hold repair after the tree found 650
endpoints and inserted 1,664 buffers (worst hold +9.2 ps, worst setup
+77.1 ps). The shift-mode step removed eight of the register port's delay
buffers, which put the port tree within 6 ps of the core tree in shift mode,
and inserted 220 cells, mostly HB4 delay cells::

    shift hold: 8 port delay buffers removed, port tree 926.0 ps against 919.9 ps for the core
    shift hold: 220 cells inserted

It left the data pins of core registers and the functional inputs of slice 0
to the flow, which times them in the functional mode only.

Routing
-------

Global route repaired eight setup endpoints and 278 hold endpoints and took
29 minutes. Detailed route took 26 minutes on ten threads and ended clean::

    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

Own checks on this layout: hold buffers 2,114 of them, 7.68% of 2,053.6 um2
of cell area; SLVT 12.0% of cells; channels 5.184 um.

============================  ==============  ==============
Figure                        trc_top-06      trc_top-07
============================  ==============  ==============
Hold buffers after the tree   1,564           1,664
Shift-mode step               459 BUFx2       220 cells
Hold buffers (own script)     7.89%           7.68%
Top drop on VSS, functional   2.151%          1.824%
============================  ==============  ==============
