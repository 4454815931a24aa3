trc_slice-15: the slice of the release build at one commit
==========================================================

State: ``make signoff NUM_CORES=7 RECORD=1`` on a fresh clone of commit
262d8f4, with an empty build/ folder, at 7 threads. Nothing landed while the
make ran, so every stage of both levels was built from that one checkout.
The slice's two sign-off runs went beside the top's build, as the make
orders them, and ``signoff run --release`` followed in both configurations
once they had ended (4 threads each).

The slice's flow and inputs are those of trc_slice-14, and the layout came
out the same: every figure of both sign-off reports equals trc_slice-14's
but the run time of the RTL simulation, and ``runs/signoff.csv`` did not
change when the runs were recorded.

Results
-------

::

    SIGNOFF PASS trc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trc_slice-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.3 ps and hold +3.9 ps (worst over the corners), shift-mode hold
+10.9 ps, power 32.217 mW functional and 6.2108 mW in shift mode, drop
0.289% (VDD) and 0.329% (VSS) functional, 0.040% and 0.042% in shift mode,
4,362.6 um2 of cells.

Release runs
------------

``signoff run signoff/trc_slice.toml --release -j 4 --out build/release/trc_slice``
and the same for ``signoff/trc_slice_shift.toml``::

    SIGNOFF PASS trc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trc_slice-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
