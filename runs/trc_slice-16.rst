trc_slice-16: the slice rebuilt in release 1.1's run
====================================================

State: ``make signoff NUM_CORES=7 RECORD=1 RELEASE=1`` on a fresh clone of
commit da1c28d at the checkout's path, with an empty build/ folder, at 7
threads (the release run of 1.1, see trc_top_export_peak-02). Nothing was
committed to the clone while the make ran. ``rtl/``, ``model/``, ``tb/``,
``sdc/`` and ``flow/`` are those of commit e93933f, so this is release
1.0's slice built again.

The slice came out as in trc_slice-15 (the release build of 1.0, kept in
its own build folder beside this one), which was compared file by file:

* the input digest of every stage (``build/trc_slice/stamps/*.sha``) is the
  same;
* every stage database (``synth``, ``floorplan``, ``gpl``, ``placed``,
  ``cts``, ``route``, ``final``), the synthesized and final netlists, and the
  database digests that the flow's logs print for each step are byte for
  byte the same;
* the GDS differs only in the date fields of its library and structure
  headers: with those records left out, both files have the same SHA-256;
* ``runs/signoff.csv`` did not change when both sign-off runs were recorded.

Results
-------

::

    SIGNOFF PASS trc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS trc_slice-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.3 ps and hold +3.9 ps (worst over the corners), power 32.217 mW
functional and 6.2108 mW in shift mode, drop 0.289% (VDD) and 0.329% (VSS)
functional, 0.040% and 0.042% in shift mode, 4,362.6 um2 of cells, as in
trc_slice-15. These runs used the current testbench (the export order and
sketch word sweeps of run record mutants-01): mutants 28 of 30 and 18 of 20
control mutants in both configurations. The slice's own scripts on this
build: scan shift through its eight chains, four-state, and the target check
(hold buffers 5.93%, SLVT 11.1%) pass.

``signoff run --release`` was not run again on the slice's configurations in
this run; release 1.0's release runs are those of trc_slice-15.
