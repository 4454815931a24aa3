trc_slice-12: the slice from an empty build, views with their parasitics
========================================================================

State: ``make signoff NUM_CORES=7 RECORD=1`` on commit 71c5028 with an empty
build/ folder, which built the slice from synthesis to GDS, wrote its views
and ran ``signoff run`` on the functional configuration and the shift variant
with ``--record``, beside the top's build. The second ``make signoff`` of
commit 798ce98 (see trc_top-16) found every slice stage up to date by the
content of its inputs and ran the two sign-off runs again.

The slice's flow did not change from trc_slice-11 (commit 1b127c6) to this
build, and the layout came out the same: every figure below equals
trc_slice-11's, and ``runs/signoff.csv`` did not change when the runs were
recorded. The build differs in its views.

The views
---------

The session that writes the views extracted the routed slice's parasitics
into the database and then wrote the timing models without reading them
into the timer, so every arc up to trc_slice-11 was timed at pin capacitance
alone. For ``cfg_wdata[14]``, whose register is behind the register port's
clock gate, a session on trc_slice-11's database read::

    without the wires   u_regs.wdata[14]/CLK at 109.1 ps   hold arc 29.7 ps at FF
    with the wires      u_regs.wdata[14]/CLK at 154.8 ps   hold arc 72.6 ps at FF

The views now write each corner's SPEF, read it back and stop if a loaded
driver is left without parasitics. Run with the old order (read left out), that check
stopped with "28456 loaded drivers without parasitics".

==========================================  ===============  ===============
Mean register latency from the clock pin    trc_slice-11     trc_slice-12
==========================================  ===============  ===============
SS                                          179.4 ps         236.5 ps
TT                                          131.4 ps         176.7 ps
FF                                          104.3 ps         142.6 ps
==========================================  ===============  ===============

Results
-------

::

    SIGNOFF PASS trc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trc_slice-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.3 ps and hold +3.9 ps (worst over the corners), power 32.217 mW
functional and 6.2108 mW in shift mode, 22,540 timed endpoints, 4,362.6 um2
of cells. The hand-off readback passed (``HANDOFF PASS trc_slice``).

Release runs
------------

``signoff run signoff/trc_slice.toml --release -j 4 --out build/release/trc_slice``
and the same for ``signoff/trc_slice_shift.toml``, on this build once its
recorded runs had ended::

    SIGNOFF PASS trc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS trc_slice-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed in both, against the lines that the recorded runs
had left in ``runs/signoff.csv``.
