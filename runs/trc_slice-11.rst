trc_slice-11: boundary hold margin at every port
================================================

State: commit 1b127c6 of the flow, the slice rebuilt from synthesis with a
minimum budget of -25 ps at every functional data port, and judged by
``signoff run signoff/trc_slice.toml -j 3``, then recorded with ``--record``
in that configuration and in the shift variant ``signoff/trc_slice_shift.toml``
(both SIGNOFF PASS). The build started from an
SDC whose comment named the specification's section by an older title, and
the line was corrected while the build ran. No command changed, so the
stages were stamped with the corrected file instead of being rebuilt.

Cause
-----

Flat timing of trc_top-08 found hold 13.1 ps short at FF on ``time_now`` into
slice 3, where the top alone, on the slice's views, had met it::

    RESULT hold func FF -13.1 u_slice_3/time_c0[29]$_DFF_P_/D

The views carry the slice's insertion delay and the data paths behind its
pins as fixed figures, while flat timing derates them by 5% each way, and
the top balances each slice only to within 7 ps of its own registers. The
slice kept every minimum budget at 0 ps, so nothing in the slice covered that
loss.

Fix
---

Every functional input and output of the slice has a minimum budget of
-25 ps against the mean clock arrival, derived in the specification (section
Boundary hold margin), and the sign-off configurations hold the SDC to it.
The slice's hold repair then gives each boundary path 25 ps more than the
views need.

=====================================  =============  =============
Figure                                 trc_slice-10   trc_slice-11
=====================================  =============  =============
Setup WNS, SS                          +22.9 ps       +5.3 ps
Hold WNS, FF                           +6.0 ps        +3.9 ps
Hold buffers, share of cell area       5.28%          5.93%
Cell area, utilization                 4,333.0 um2,   4,362.6 um2,
                                       61.1%          61.5%
Clock slew at TT, port skew at SS      44.6, 44.0 ps  46.3, 44.2 ps
Drop, functional, VDD / VSS            0.289 /        0.289 /
                                       0.329%         0.329%
Power, functional workload, TT         32.13 mW       32.22 mW
Power and drop, shift workload         6.209 mW,      6.211 mW,
                                       0.042%         0.042%
Router violations, DRC markers         0, 0           0, 0
=====================================  =============  =============

The functional run ended::

    SIGNOFF PASS trc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst setup path now runs from ``rst_n`` to a VC-monitor clock-gate
enable, which took hold buffers for the new minimum, and the worst hold is on
``vc_stall[2]`` at FF with 3.9 ps beyond the 25 ps margin. The target check
on the final database passed (SLVT 11.1% of cells, 3,546 hold buffers,
5.93%, 55.9% at the floorplan).

Not judged here: flat timing with the top, which the top's run records.
