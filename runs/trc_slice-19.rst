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

Later reading
-------------

The clock slew of 56.2 ps at TT (46.3 ps in release 1.x, limit 60 ps) was
traced after the release on the release build's databases. OpenROAD's timer
read the recorded sign-off run's layout with its TT extraction, the TT
libraries and ``sdc/trc_slice_func.sdc`` with propagated clocks, and listed
the slew at every ``CLK`` pin. Its worst pin is the one that sign-off reports::

    56.2 ps  u_heavy_hitter.g_entry[0].u_entry.key[11]$_DFF_P_/CLK
             on clknet_3_5_0_u_heavy_hitter.g_entry[0].u_entry.entry_clk

The net is a leaf of the gated tree of heavy-hitter entry 0 (80 flops
behind ``u_gate.u_icg``). Its driver, ``clkbuf_3_5_0_...`` (``BUFx8``), has
10 loads: nine ``key`` flops and one of the tree's dummy loads (an ``INVx4``).
The buffer stands at (49.4, 65.6) um beside that inverter, while the flops lie
between y 24 and 34 um, so the net carries 10.6 fF of wire against 5.3 to
7.0 fF of pins. The slew is 24.4 ps at the buffer's output and 56.2 ps at the
far flop, which makes the wire the cause rather than the buffer's drive.
Neither a spare flop nor a reset register is on the net (the spare flops hang
on the ungated leaves).

The cause is the placement. Global placement of release 2.0 spread the flops
of heavy-hitter entries 0 to 3 and 5 to 7 over 81 to 89 um of the slice's
123 um height (entry 0 from y 18.0 to 107.1 um). The spread is already in the
global placement database, and the spare groups go in after global
placement, so they did not cause it. The tree
builder makes an H-tree for each gated net over the region of its sinks,
and over such a tall region a leaf buffer ends up as far as 48.6 um from its
farthest flop. The heavy-hitter RTL is unchanged from release 1.x. What
global placement saw differently is the twelve reset registers, which now
drive the units' resets in place of the ``rst_n`` pin, and the cause was not
followed further. The ECO adds 0.9 ps: trc_slice-17, with the same
placement and tree and no ECO, read 55.3 ps.

No release 1.x slice database is kept. The only earlier slice on disk is a
build of trc_slice-10 (the release 1.0 RTL before the boundary hold margin),
identified by its cell area (4,333.0 um2) and its clock slew (44.6 ps), both
as recorded. It was read the same way, on the parasitics extracted for its
views. The release 2.0 slice reads 56.2 ps on its own view parasitics as well.

=========================================  ======================  ======================
Figure (TT)                                trc_slice-10            trc_slice-19
=========================================  ======================  ======================
worst clock pin                            44.6 ps, entry 11       56.2 ps, entry 0
                                           ``key[31]``             ``key[11]``
its leaf net                               ``BUFx8``, 8 loads,     ``BUFx8``, 10 loads,
                                           9.0 fF of wire          10.6 fF of wire
farthest flop from its leaf buffer         43.9 um                 48.6 um
heavy-hitter entries over 75 um tall       none (74.0 um at most)  7 (81.3 to 89.1 um)
clock pins over 45 ps / 50 ps              0 / 0                   36 / 18
=========================================  ======================  ======================

Not checked: the worst pin of the release 1.x layout itself (trc_slice-11 to
trc_slice-16), whose placement differs from trc_slice-10's, and whether the
reset registers alone move the heavy-hitter entries, since no placement was
run again.
