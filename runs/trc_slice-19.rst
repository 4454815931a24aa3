trc_slice-19: the slice of the release 2.0 run
==============================================

State: a fresh clone with an empty build/ folder, bind-mounted on the
checkout's path, at 7 threads for the slice's stages. The release run's make
steps in that clone were:

1. ``make finish-trc_slice NUM_CORES=7`` at commit 8b4e801, from 19:56 UTC:
   synthesis to the route stage (route ended 20:59). It was stopped as its
   ECO stage began, since commit b0098de changed the ECO's script.
2. The clone moved to commit b0098de; ``make finish-trc_slice`` and
   ``make VIEWS_FROM=final views-trc_slice`` at 7 threads: the stage digests
   kept synthesis to the route stage, which no file between the two commits
   touches, and ran the ECO (21:00 to 21:52), the finish stage and the final
   views (21:58).
3. The clone moved to commit 5954e2b, which changes no build input of the
   slice; ``make signoff NUM_CORES=12 SIGNOFF_JOBS=4 RECORD=1 RELEASE=1``
   found every slice stage current and ran the slice's two recorded sign-off
   runs beside the top's build (run trc_top-24).

Nothing but these makes wrote to the clone; the last one regenerated
``flow/trc_top/shift_power.toml`` and recorded ``runs/signoff.csv``, both
committed afterwards. Every slice database and the final
netlist are byte for byte those of trc_slice-18 (route, ECO and final
databases and ``final.v`` have the same SHA-256), so the figures are
trc_slice-18's, now from the recorded run.

ECO
---

The ECO changed 157 cells (five slew splits, three repair_design buffers,
149 hold buffers) and routed all 29,249 signal nets again with no violation;
its check step read setup +7.1 ps at SS and hold +14.4 ps at FF on its own
extraction, no open net and no pin over 280 ps.

Sign-off
--------

::

    SIGNOFF PASS trc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS trc_slice-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +26.4 ps at SS (worst path ``rec_ready`` to
``u_record_queue.rec_data[29]$_DFF_P_/D``; in release 1.x, trc_slice-15, it
was ``rst_n`` to a VC-monitor clock-gate enable at +5.3 ps), +199.3 ps at TT
and +255.4 ps at FF; hold +37.9 / +22.7 / +14.4 ps at SS / TT / FF in both
modes. Worst signal slew 271.8 ps at SS on
``g_row[2].u_row.new_word_c5[62]$_DFF_P_/SE``. Clock slew 56.2 ps at TT,
port skew 32.2 ps, power 32.45 mW functional and 6.28 mW in shift mode,
static drop 0.298% (VSS, functional) and 0.042% (shift). The target check on
the final database: SLVT 11.5% of cells, hold buffers 6.31% of cell area,
264 spare cells counted apart, utilization 56.1% at the floorplan. Scan
shift passed on every chain (677 to 678 flops, spares included).
