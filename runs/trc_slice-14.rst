trc_slice-14: the slice from an empty build for release 1.0
==========================================================

State: ``make signoff NUM_CORES=7 RECORD=1`` on commit 9d5ee26 with an empty
build/ folder, which built the slice from synthesis to GDS, wrote its views
and ran ``signoff run`` on the functional configuration and the shift variant
with ``--record``, beside the top's build (see trc_top-18). The commits that
landed while this make ran changed only the top's ECO stage; no slice stage
has an ECO, and no input of a slice stage changed.

The slice's flow did not change from trc_slice-13, and the layout came out
the same: every figure below equals trc_slice-13's, and ``runs/signoff.csv``
did not change when the runs were recorded.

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

``signoff run signoff/trc_slice.toml --release -j 3 --out build/release/trc_slice``
and the same for ``signoff/trc_slice_shift.toml``, on this build once its
recorded runs had ended::

    SIGNOFF PASS trc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trc_slice-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
