trc_top-01: clock tree on the placed slice views
================================================

State: c584d26 with the top's placement rebuilt by make, because
``flow/lib/scan.tcl`` had changed (2,577 scan flops in eight chains of 322 and
323). The slice came from ``build/trc_slice/views``, written from the placed
slice, whose clock net has no tree. The tree was built with ``test_clk`` given
to the tree builder as a clock of its own, and the SRAM clock pins were taken
off before it, as in the placement notes.

The repair after the tree stopped::

    [INFO RSZ-0032] Inserted 3038 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Diagnosis
---------

The placed view gives the slice clock pin 465 fF and an internal latency of
767 ps (rise) and 586 ps (fall) at SS, which is the unbuffered clock net of the
placed slice. The tree builder balanced the top's registers against that
latency with 165 delay buffers on the ``clk`` root, so that the top's
registers were clocked at 2.8 ns and the slice pins at 1.85 ns::

    1851.6 1851.6   clock network delay (propagated)
           1851.6 ^ u_slice_3/clk (trc_slice)
    ...
    2432.1 ^ u_core_clock_mux.u_clock_select/Y (AO22x2_ASAP7_75t_R)
    2836.1 ^ g_link[3].u_record_link.rec_ready$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
           -790.0   slack (VIOLATED)

Every path from a slice output into the top then missed hold by about 800 ps.

Fix
---

A placed view cannot set the top's tree. The slice's views were written again
from the slice's clock-tree database (``build/trc_slice/cts.odb``) into
``build/trc_top/slice_views_prop``, one corner a session and with propagated
clocks, so that the arcs include the slice's own clock latency and the
``clock_tree_path`` values agree with them (141.8 to 232.1 ps at SS with ideal
clocks, 211.9 to 355.2 ps once propagated). The run after it is trc_top-02.

=================================  ===========  ===========
Figure                             placed view  tree view
=================================  ===========  ===========
slice clock pin capacitance (fF)   465          2.3
slice latency at SS, rise (ps)     767.4        355.2
delay buffers balancing clk        165          33
register latency at SS (ps)        2,836        about 490
hold WNS after the tree (ps)       -802.0       -132.1
=================================  ===========  ===========

Unchecked: nothing was routed from this tree.
