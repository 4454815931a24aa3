trc_top-20: the top rebuilt in release 1.1's run
================================================

State: the same make as trc_slice-16 (``make signoff NUM_CORES=7 RECORD=1
RELEASE=1`` on a fresh clone of commit da1c28d, empty build/ folder, 7
threads). This is release 1.0's top built again, and the start of release
1.1's ECO (run record trc_top_export_peak-02).

The top came out as in trc_top-19, compared with that build file by file as
for trc_slice-16: the input digest of every stage is the same (the finish
stage's differs only in the slice's GDS, whose header dates change from
build to build), every stage database from synthesis to ``final.odb`` and
both netlists are byte for byte the same, the GDS is the same without its
header dates, and ``runs/signoff.csv`` did not change when both sign-off
runs were recorded. The ECO's log lines of the flow's repair stage match
trc_top-19's.

Results
-------

::

    SIGNOFF PASS trc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trc_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +30.9 ps at SS, hold +10.0 ps at FF, shift-mode hold +30.5 ps at SS
and +10.0 ps at FF, power 139.5 mW functional and 28.1 mW in shift mode, and
drop 1.363% (VDD) and 1.827% (VSS) functional, 0.268% and 0.352% in shift
mode, all as in trc_top-19. These runs used the current testbench: mutants
29 of 30 and 19 of 20 control mutants in both configurations.

The make's own scripts on this build::

    SCAN SHIFT PASS        (both levels, every chain, stagger active)
    FOUR STATE PASS        (RTL and final netlists)
    TARGETS PASS           (hold buffers 5.93% and 5.58%, SLVT 11.1% and 12.1%, channels 5.184 um)
    PASS setup func SS worst slack 30.9 ps at u_register_core.core_read_data[5]$_SDFF_PN0_/D
    PASS hold func FF worst slack 10.0 ps at g_feed[0].time_now_q[10]$_DFF_P_/SI
    PASS hold shift SS worst slack 30.5 ps at g_link[0].u_record_link.g_word[2].word_q[0]$_DFF_P_/SI
    PASS hold shift FF worst slack 10.0 ps at g_feed[0].time_now_q[10]$_DFF_P_/SI
    FLAT TIMING PASS
    HANDOFF PASS trc_slice
    HANDOFF PASS trc_top

``signoff run --release`` was not run again on the top's configurations in
this run; release 1.0's release runs are those of trc_top-19.
