trc_slice-13: the slice from an empty build, views with an input slew limit
===========================================================================

State: ``make signoff NUM_CORES=7 RECORD=1`` on commit f2e2918 with an empty
build/ folder, which built the slice from synthesis to GDS, wrote its views
and ran ``signoff run`` on the functional configuration and the shift variant
with ``--record``, beside the top's build. That make was stopped during the
top's ECO (see trc_top-17) and started again at commit 1c19bed, which found
every slice stage and the slice's views up to date by the content of their
inputs and ran the slice's two sign-off runs once more, with the same
results.

The slice's flow did not change from trc_slice-12 to this build, and the
layout came out the same: every figure below equals trc_slice-12's, and
``runs/signoff.csv`` did not change when the runs were recorded. The build
differs in its views.

The views
---------

Each data input of the slice's timing models now carries a
``max_transition`` of 40 ps at every corner (specification, section Boundary
input slew), so that the top's repairs and the top's sign-off hold the top to
it. The views' sessions logged::

    views: 246 data inputs of .../trc_slice_slow.lib limited to 40 ps of slew
    views: 246 data inputs of .../trc_slice_fast.lib limited to 40 ps of slew
    views: 246 data inputs of .../trc_slice_typical.lib limited to 40 ps of slew

The clock pin ``clk`` has no such limit; the clock tree's own limits apply to
it. The mean register latency from the clock pin is unchanged: 236.5 ps at
SS, 176.7 ps at TT and 142.6 ps at FF.

Results
-------

::

    SIGNOFF PASS trc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trc_slice-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.3 ps and hold +3.9 ps (worst over the corners), power 32.217 mW
functional and 6.2108 mW in shift mode, 22,540 timed endpoints, 4,362.6 um2
of cells.

Release runs
------------

``signoff run signoff/trc_slice.toml --release -j 4 --out build/release/trc_slice``
and the same for ``signoff/trc_slice_shift.toml``, on this build once its
first recorded runs had ended (before the restart, whose slice runs gave the
same figures)::

    SIGNOFF PASS trc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trc_slice-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
