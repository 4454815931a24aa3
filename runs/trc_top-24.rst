trc_top-24: the top of the release 2.0 run
==========================================

State: the release run's clone (see trc_slice-19 for its make steps), at
commit 5954e2b, in ``make signoff NUM_CORES=12 SIGNOFF_JOBS=4 RECORD=1
RELEASE=1`` from 21:58 UTC, on trc_slice-19's final views. The top had no
database in the clone before this make.

Build
-----

Synthesis, floorplan, placement and the tree gave databases byte for byte
equal to trc_top-22's (``synth.v`` and the floorplan, placed and tree
databases have the same SHA-256). The spare stage read::

    spares: 11747 own cells, 12 groups on 12 by 1, 12 moved off macros, free area 13677.3 um2, pitch 33.76 um
    scan: spare flops per chain 2 1 1 1 1 2 2 2

The route stage (22:10 to 22:52) closed the slice strips to global route
(``route: 8 slice strips closed to global route on M2 to M6``). The global
route's repair took 17 minutes (138 hold buffers) and detailed route 25
minutes at 12 threads, with **no violation** left (5,003 after the first
iteration, 0 from the fourth on).

The ECO's two rounds ran from 22:52 to 23:37. The first changed 603 cells
and the second 40, each routed every signal net again with no violation,
and the last check step read::

    eco: 0 nets open:
    eco: 0 signal pins over 280 ps at SS on the extraction:
    eco: check, slow corner: setup 16.7 ps, hold 30.3 ps
    eco: check, fast corner: setup 266.1 ps, hold 9.0 ps

The final netlist equals trc_top-23's (same SHA-256 of ``final.v``); the
routed databases differ, since that run routed at 7 threads. The GDS was
written at 23:38, the views at 23:39 and the hand-off at 23:43.

Sign-off
--------

Recorded runs (``--record``)::

    SIGNOFF PASS trc_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS trc_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  =============================================================
figure                                 trc_top-24
=====================================  =============================================================
setup, functional, SS / TT / FF        +41.7 / +229.2 / +287.5 ps, register and output paths
                                       (worst at SS: ``g_link[0].u_record_link.rec_ready`` to
                                       ``u_slice_0/rec_ready``)
hold, functional, SS / TT / FF         +30.3 / +16.9 / +9.0 ps
setup, shift, SS / TT / FF             0.0 ps at each corner: the lockup latches borrow time
                                       (``scan0_in[0]`` to ``scan_lockup_0_0/D``)
hold, shift, SS / TT / FF              +30.3 / +16.9 / +9.0 ps
slew                                   no pin over its limit; worst against the slices' 40 ps
                                       input limit ``u_slice_2/time_now[2]`` 33.0 ps at SS; the
                                       ECO's last extraction had no signal pin over 280 ps
clock slew at TT                       34.1 ps (limit 60)
port skew, ``clk`` at SS               39.4 ps (limit 50), 0 of 118 port registers over
power, functional / shift (TT)         140.5 / 28.4 mW
static drop, functional                VDD 1.373%, VSS 1.840% (share 2.0%)
static drop, shift                     VDD 0.271%, VSS 0.356%
cells                                  10,461 after synthesis; 14,521 placed
=====================================  =============================================================

The project's own scripts on the final databases (same make):

* scan shift: every chain of both levels, stagger active, spare flops
  included (slice 677 to 678 flops a chain, top 325 to 326): pass;
* target check: slice SLVT 11.5%, hold buffers 6.31% of cell area, top
  SLVT 11.1%, hold buffers 5.86%, channels 5.184 um: pass;
* flat timing across both levels: pass (setup +5.7 ps at SS at
  ``u_slice_0/u_record_queue.rec_data[29]``, hold +9.0 ps at FF);
* drop maps of both levels and modes, and the hand-off LEFs against release
  1.1's (outline, 337 and 883 pins with their shapes, in order, equal): pass;
* four-state, RTL and final netlists: **failed**, each on the two reads of
  ``ID``, which the script still expected at release 1.x's 0x54524301. The
  script was corrected at commit 37a9442 and run again on the same
  databases; see the release record (``runs/releases.rst``).
