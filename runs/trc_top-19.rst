trc_top-19: the top of the release build at one commit
======================================================

State: ``make signoff NUM_CORES=7 RECORD=1`` on a fresh clone of commit
262d8f4, with an empty build/ folder, at 7 threads (see trc_slice-15).
Nothing landed while the make ran. trc_top-18 came from a make that was
started at commit 9d5ee26 while the top's ECO stage was still changing, so
this run repeats it with every input fixed from the start. Once the make's
own sign-off runs of the top had ended, ``signoff run --release`` ran at
6 threads on each configuration, beside the make's own scripts.

The top's flow and inputs are those of trc_top-18 (its stage digests were
already those of the landed checkout), and the build came out the same: the
ECO's log lines match trc_top-18's line for line, and every figure of both
sign-off reports equals trc_top-18's but the run time of the RTL simulation.
``runs/signoff.csv`` did not change when the runs were recorded.

The ECO
-------

::

    eco: before, slow corner: setup -27.9 ps, hold 14.8 ps, 0 hold endpoints under 10 ps, 7 slew and capacitance violations (3 held constant)
    eco: before, fast corner: setup 285.6 ps, hold -0.1 ps, 33 hold endpoints under 10 ps, 2 slew and capacitance violations (1 held constant)
    eco: 119 port registers on clk, mean clock arrival of its registers 417.9 ps at SS, delayed beyond 35.0 ps before it, moved up beyond 46.0 ps after it

Results
-------

::

    SIGNOFF PASS trc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trc_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +30.9 ps at SS, +237.5 at TT, +291.3 at FF; hold +30.5 ps at SS,
+16.8 at TT, +10.0 at FF; shift-mode hold +30.5 ps at SS and +10.0 at FF;
port skew 41.6 ps at SS; clock slew 41.6 ps at TT; worst slew 316 ps at SS
on ``place3552/A`` (at most 320); power 139.5 mW functional and 28.1 mW in
shift mode; drop 1.363% (VDD) and 1.827% (VSS) functional, 0.268% and 0.352%
in shift mode; DRC and LVS clean; mutants 27 of 30 and 19 of 20 with the
testbench of this commit; 2,044.8 um2 of cells.

The make's own scripts on this build::

    SCAN SHIFT PASS        (trc_slice: 8 chains of 673 and 674 flops; trc_top: 40 chains)
    FOUR STATE PASS        (RTL and final netlists)
    TARGETS PASS           (both levels; hold buffers 5.93% and 5.58%, SLVT 11.1% and 12.1%, channels 5.184 um)
    PASS setup func SS worst slack 30.9 ps at u_register_core.core_read_data[5]$_SDFF_PN0_/D
    PASS hold func FF worst slack 10.0 ps at g_feed[0].time_now_q[10]$_DFF_P_/SI
    PASS hold shift SS worst slack 30.5 ps at g_link[0].u_record_link.g_word[2].word_q[0]$_DFF_P_/SI
    PASS hold shift FF worst slack 10.0 ps at g_feed[0].time_now_q[10]$_DFF_P_/SI
    FLAT TIMING PASS
    HANDOFF PASS trc_slice
    HANDOFF PASS trc_top

The eight drop maps are byte for byte those of trc_slice-14 and trc_top-18
in ``runs/ir/``, and the layout picture of this build's final database
(``make IMAGE_FROM=final image-trc_top``) equals ``runs/trc_top_final.png``.

Release runs
------------

``signoff run signoff/trc_top.toml --release -j 6 --out build/release/trc_top``
and the same for ``signoff/trc_top_shift.toml``::

    SIGNOFF PASS trc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS trc_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The make took 4 h 1 min (08:34 to 12:35 UTC), and the release runs ended
21 minutes after it.

What was not run
----------------

The testbench that catches three more mutants (run record mutants-01) came
after this commit. Its runs were checked on this build's netlists by gatesim
alone; the release runs above used the testbench of commit 262d8f4.
