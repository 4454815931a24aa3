trc_top-22: the release 2.0 top on the ECO'd slice, in the release run's order
===============================================================================

State: the top built at commit af69222 (through routing; the ECO stage at
93c46fa) in the build folder of trc_slice-18, on that slice's final views,
at 7 threads beside other runs. This is the order of the release run
(slice through its ECO, its final views, then the top), made as a
rehearsal of it; the top's sign-off was not reached.

Through routing
---------------

Synthesis gave 10,468 cells. The spare stage read::

    spares: 11747 own cells, 12 groups on 12 by 1, 12 moved off macros, free area 13677.3 um2, pitch 33.76 um

The tree step added 1,031 hold buffers. The global-route stage's repair
took 31 minutes on one thread (setup from -78.7 ps to +0.3 ps on the
flow's estimate, 174 hold buffers), and detailed route 47 minutes. The route
stage ended with one violation, which ORFS does not stop on::

    violation type: Short
        srcs: obstruction: (six times)  net:net3234
        bbox = (324.8530, 117.2480) - (325.0640, 117.2800) on Layer M6

The obstruction is the strip that ``flow/trc_top/route.tcl`` blocks between
slice 3's core and its east edge, which on M5 and M6 reaches 0.2 um past the
outline (324.864 um). ``net3234`` runs from ``hold4358`` at (342.1, 111.6)
east of slice 3 to four cells north of it at x 320.8 to 323.8, and its M6
landing under an M7 wire stands in the strip. trc_top-11 met the same kind
of short at this edge, which led to the strip.

ECO
---

The first round's find step on the routed database read::

    eco: before, slow corner: setup 54.4 ps, hold 30.1 ps, 0 hold endpoints under 10 ps, 16 slew and capacitance violations (8 held constant)
    eco: before, fast corner: setup 272.7 ps, hold -5.2 ps, 45 hold endpoints under 10 ps, 8 slew and capacitance violations (8 held constant)

(the fast corner's hold read with the routed SDC's 28 ps at the SRAM clock
pins). The fix step changed 386 cells and routed all 15,397 signal nets
again. Its detailed route went from 4,981 violations after the first
iteration to three, a short on each of M4, M5 and M6 at one place, and held
them from its seventh iteration on. The run was stopped after 25
iterations, so the markers' report was not written; the layers and the
count are those of the router's log.

Trials on the routed database
-----------------------------

Both trials ran the first round's fix step alone on trc_top-22's routed
database, from the find step's lists of the rehearsal, with a copy of
``flow/lib/eco.tcl`` that adds one change before the incremental global
route. Neither change is in the flow.

=====  ==========================================  ==========================================
Trial  Change                                      Outcome
=====  ==========================================  ==========================================
E1     no M6 for global routing in a band of       250 cells changed, 15,261 nets routed
       1.2 um on each side of every slice's east   again; three shorts on M4 to M6 from the
       and west edges                              seventh iteration, one from the 50th:
                                                   ``net3234`` on M6 at x 324.853 to 325.064,
                                                   y 121.28, in the strip beside slice 3; the
                                                   step failed
E2     M7 blocked from 0.1 um inside to 0.3 um     three shorts on M4 to M6 from the seventh
       outside every slice's east and west edges   iteration to the end, all ``net3234``: a
                                                   via stack at x 324.60 to 324.86, y 109.06,
                                                   inside slice 3's outline, in the strip;
                                                   the step failed
=====  ==========================================  ==========================================

``net3234`` is the net of every one of these shorts, the route stage's
included. Its driver ``place3243`` and three loads sit north of slice 3 at x
320.8 to 323.8 um, y 134.6 to 135.4, just above the slice's ``rec_data``
pins on its north edge, and its fourth load, ``hold4358``, sits at (342.1,
111.6), east of the slice. The router takes the wire to that load up to M7
along the slice's east edge and drops it to M6 and M4 in the blocked strip,
each time at another height (y 109.1, 117.2, 121.3). Taking away M6 from
global routing beside the edge (E1) or the M7 tracks at the edge (E2) moved
the drop but did not remove it, so the cause lies in how this net reaches
the crowded corner north-east of slice 3, not in the strip's width. A query of
the routed database shows that the long branch is a scan hop: ``place3243``
buffers a functional signal north of slice 3, and ``hold4358``, a hold
buffer of the global-route repair, passes it on to
``u_export.exp_data[0]$_DFF_P_/SI`` at (374.3, 88.4), the first flop of the
export block's part of the chain, about 70 um away. The next step is to
look at that stitch (a chain that leaves the corner north-east of slice 3
for the export block) and at the global-route congestion of the corner, at
global route, before any further detailed route.

Later reading
-------------

The guides of ``net3234`` in this run's routed database show the cause that
this record did not find: global route put the net's turn from M7 onto M4 in
the gcell column over slice 3's blocked strip. See trc_top-23, where the
strips are closed to global route on M2 to M6 and the top routes clean.
