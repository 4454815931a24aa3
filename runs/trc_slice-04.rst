trc_slice-04: chains by placement, tree on M5
=============================================

State: c584d26 with the chains stitched again after global placement
(``flow/trc_slice/chains.tcl``) and the clock tree estimated with M5's
resistance (``set_wire_rc -clock -layer M5``). The regfile clock pins were
taken off before the tree and hung on the nearest register's leaf after it, as
in trc_slice-03.

Placement
---------

Restitching kept the chain lengths and ports::

    scan: chains of 674 674 673 673 673 673 673 673 flops restitched by placement, 4 unloaded buffers removed

The scan wire length, measured from each QN to the next SI in ``gpl.odb``,
fell from 13.8 mm to 10.9 mm, and the number of links between two clock nets
fell from 158 to 88 (one per group boundary). Setup at placement was
unchanged at +114.8 ps. The worst path still starts at ``rst_n``.

Clock tree
----------

The flow's repair after the tree reported::

    [INFO RSZ-0046] Found 1385 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3874 hold buffers.
    worst slack max 8.59
    worst slack min 14.72

Hold buffers on SI pins fell from 844 to 617. The total rose from 2,773 to
3,874 (282.4 um2, 6.45% of the 4,381.7 um2 of cells, under the
specification's 8%). Most of the rest are on regfile inputs and on short
pipeline paths between clock-gate groups.

Register clock arrivals at SS spread from 260 to 360 ps (median 308 ps), while
the regfile clock pins arrive at 348 to 383 ps. A regfile is therefore clocked
40 to 75 ps after the registers that feed it, and each of its write-data and
address pins needs several hold buffers. The leaf that the regfile joins
carries the macro's clock pin at the end of a long wire, which adds this
latency.

=============================  ============  ============
Figure                         trc_slice-03  trc_slice-04
=============================  ============  ============
setup WNS at placement (ps)    +116.3        +114.8
setup WNS after tree (ps)      +17.6         +1.1
hold buffers                   2,773         3,874
hold buffers on SI             844           617
hold buffer area               6.7%          6.45%
=============================  ============  ============

The setup figures after the tree are from the project's SS report, which
estimates clock wires with the platform's resistance. The flow's own estimate
on M5 gave +8.6 ps (slow) and +3.6 ps in a separate session with the slow
corner alone.

Not done: the two changes were made together, so their separate effect on the
total of hold buffers is not known. Hanging each regfile on an earlier leaf of
its own tree, which should remove most of the regfile hold buffers, was not
tried.
