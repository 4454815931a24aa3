trc_top-23: the slice strips closed to global route
===================================================

State: the top at commit b0098de, routed again from trc_top-22's clock-tree
database in the build folder of trc_slice-18, on that slice's final views, at
7 threads beside another 7-thread run. Only the route stage and the ECO ran
again; synthesis, floorplan, placement and the tree are trc_top-22's.

Cause of the short in trc_top-22
--------------------------------

A query of trc_top-22's routed database read the global-route guides of
``net3234``: an M7 run in the gcell column x = 324.33 to 324.90 um from y 135.1
down to 111.2, then M6, M5 and M4 in the same column at y 111.2 to 111.7, and
M4 from there east to the hold buffer at x 342. Slice 3's east edge lies at
x = 324.864, so the column is blocked strip on M1 to M4 but for 36 nm, and
on M5 and M6 in whole. Global route counts a layer's capacity at the edges
between gcells, and the M4 tracks that leave the column eastwards are free, so
it saw room for a turn there; the detailed router can keep to the guides only
by landing the via stack on the strip. The ECO's incremental global route
gives new guides only to the nets that its repairs change, so a net whose
wires the full reroute removes keeps its old guides; that would explain why
every ECO of trc_top-22 held the short, but the ECO's databases were not
queried for it. The two trials of trc_top-22 changed the capacities only in
the ECO session, and the record's reading, that the cause lay in the net's
path into the corner north-east of slice 3, did not hold.

Change
------

``flow/trc_top/route.tcl`` now also sets a full capacity adjustment on M2 to
M6 in every gcell that a strip touches, the strip taken with its 0.2 um
margin, and makes the strips only where the database has none. The ECO
sources it before each incremental global route (``ECO_GLOBAL_ROUTE_TCL``).
No slice has a pin on its east or west edge.

A plain global route of trc_top-22's clock-tree database (no timing repair)
put 16 guides of one gcell's width on M2 to M6 over a strip without the
adjustment and one with it: an M5 run of ``test_mode_port_net3703`` in the two
free tracks of the column at slice 2's west edge, which trc_top-22 also had
and routed clean.

Route stage
-----------

Global route: no overflow; usage 16.3% on M2, 15.7% on M4, 12.9% on M6,
0.06% on M7. The repair took 19 minutes on one thread (setup from -86.5 ps
to +5.9 ps on the flow's estimate, 138 hold buffers). In the repaired
database no guide on M2 to M6 lies over a strip. Detailed route took 34
minutes and ended with **no violation** (5,003 after the first iteration, 0
from the fourth on).

ECO
---

The first round's find step on the routed database read::

    eco: before, slow corner: setup 42.4 ps, hold 17.0 ps, 0 hold endpoints under 10 ps, 32 slew and capacitance violations (7 held constant)
    eco: before, fast corner: setup 266.5 ps, hold -5.5 ps, 82 hold endpoints under 10 ps, 19 slew and capacitance violations (7 held constant)

The fix step changed 603 cells (30 early port registers behind clock
buffers, 2 late ones moved up their branch, 61 hold buffers, 520 shift-mode
delay cells, 4 slew splits, 3 repeaters at slice inputs) and routed all
15,577 signal nets again; detailed route went from 5,053 violations after
the first iteration to **none**, and the step took 35 minutes. Its check
step read setup +27.9 ps at SS and hold +9.0 ps at FF, no net open, and
seven test-mode pins over 320 ps (``test_mode`` buffers and the phase gates'
resets, 347 to 354 ps), which the first round leaves to the second.

The second round changed 40 cells (two repeaters on held nets, two at slice
inputs, 14 hold buffers, 19 shift-mode delay cells) and routed all 15,617
signal nets again with **no violation** in 41 minutes. Its check step read::

    eco: 0 nets open:
    eco: 0 signal pins over 280 ps at SS on the extraction:
    eco: check, slow corner: setup 16.7 ps, hold 30.3 ps
    eco: check, fast corner: setup 266.1 ps, hold 9.0 ps

The finish stage wrote the GDS at 22:20, 2 h 15 min after the run's start
(route stage 55 minutes, ECO 78 minutes, both beside another run).

Outcome
-------

The top routes clean on the slice's ECO'd views, in the route stage and in
both ECO rounds, so the row of ``signoff/pending`` for the top's routing was
removed and the release run was started at commit 5954e2b. The release run
builds the top again on its own slice; this run is the development check of
the change.

Development sign-off
--------------------

``signoff run signoff/trc_top.toml -j 3`` (functional configuration, not
recorded) on this run's final database, in the worktree of commit b0098de,
beside the release run::

    SIGNOFF FAIL trc_top (not signed off): 29 passed; failed: routing, record; not applicable: frozen, antenna, rebuilt

The two failures are not the design's: ``routing`` failed only on the
``signoff/pending`` row of the short, which that commit still held (nothing
failed under it, so the row had to go), and ``record`` compared with the
recorded figures of release 1.x. Setup +41.7 ps at SS, hold +9.0 ps at FF,
clock slew 34.1 ps, power 140.5 mW, drop 1.840%, cell area 2,088.4 um2.
The shift configuration was not run here.
