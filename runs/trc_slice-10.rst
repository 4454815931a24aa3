trc_slice-10: sign-off of trc_slice-09, recorded
================================================

State: the layout of trc_slice-09 (commit fd9b216 for the flow), with the
testbench's shift workload run added, judged by ``signoff run
signoff/trc_slice.toml -j 4 --record``. The pending rows of the slice had been
removed.

::

    SIGNOFF PASS trc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

====================================  =====================
Figure                                trc_slice-10
====================================  =====================
Setup WNS, SS, both modes             +22.9 ps
Hold WNS, all corners, both modes     +6.0 ps (FF)
Clock slew at TT                      44.6 ps (limit 60)
Port skew, SS                         44.0 ps (limit 50)
Static drop, VDD / VSS                0.289 / 0.329% (0.4)
Power, functional workload, TT        32.13 mW
Cell area, utilization                4,333.0 um2, 61.1%
Placed cells                          28,333
Router violations, DRC markers        0, 0
Lines, branches, mutants              100%, 100%, 27 of 30
Bench                                 4.0 headers a cycle, 0.5 records a cycle
====================================  =====================

The own scripts on this layout: the target check passed (SLVT 11.2% of cells,
hold buffers 5.28% of cell area, 55.9% at the floorplan), and the scan shift
simulation on ``build/signoff/trc_slice/layout/final.v`` passed through all
eight chains (673 and 674 flops) with every functional input driven at random.

Not judged here: the shift workload's power and drop, which the shift variant
of the configuration judges (see the IR maps), and flat timing with the top.
