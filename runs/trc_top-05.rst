trc_top-05: trial on views with the slice's built tree
======================================================

State: the top built from synthesis to GDS in a scratch copy of the work
tree, on views of the routed slice of trc_slice-05 written with propagated
clocks, with the bump pads drawn as pins on the M9 straps, the clock muxes'
select inverters beside their AO22, and a flow-only minimum input delay of
-450 ps on the scan inputs of slices 1 to 3 to stand in for their shift-mode
hold. Only grid and routing were judged by ``signoff``.

With propagated clocks in the slice views, the arcs carry the slice's tree:
``hdr_valid`` holds for 139 ps instead of -59 ps, and ``rec_last`` leaves
308 ps after the clock pin instead of 98 ps. A check in ``sta`` showed that
OpenSTA does not add the views' clock-tree-path arcs on top of them, so the
top's timing is then that of the slice's registers.

What went wrong
---------------

The tree builder put 190 ps of delay buffers on every slice branch and 90 ps
on the register branch at SS, which left the slices' registers about 100 ps
after the top's, and hold repair after the tree found 1,291 endpoints and
inserted 4,042 buffers::

    worst slack min -522.05
    [INFO RSZ-0032] Inserted 4042 hold buffers.
    worst slack min -366.34

The remaining misses were the 24 scan inputs of slices 1 to 3, whose
stand-in constraint the repair could not reach in ten buffers of 11 ps each
at FF, and 20 endpoints of the root detector. Removing the 59 delay buffers
on a copy of the tree gave a top mean of 420 ps at SS and slice pins between
120 and 215 ps, so that the slices, with about 235 ps inside, came within
-65 and +30 ps of the top.

Detailed route took 27 passes of stubborn tiles to reach no violation, and
``routing`` passed with no open net: the open net of trc_top-03 did not come
back. The DRC run on this GDS was not completed.

Fixes that followed (trc_top-06): the core clock's delay buffers are removed
after the tree and each slice branch is balanced by hand against the top's
registers, from the slice's mean latency that its views now report; each
slice's mux stands at the slice's clock pin; the shift-mode hold of the
slice scan inputs is repaired in a step of its own that times the shift
constraints (``flow/trc_top/shift_hold.tcl``), in place of the stand-in
constraint; and the top's hold margin is 10 ps.
