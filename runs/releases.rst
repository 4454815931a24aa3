Releases
========

Release 2.1
-----------

Release 2.1 changes the top in metal alone on release 2.0's final database
(``LOG_STATUS[8]`` cleared by a served read, ``ID`` 0x5452_4321). Its
development run trc_top_log_wrap_clear-01 was made on release 2.0's build.
Its release run has not been made. It is one
``make signoff RECORD=1 RELEASE=1 SLICE_CORES=7 TOP_CORES=12`` in a fresh clone
of the release commit with an empty build folder, which rebuilds release 2.0
at both levels with the thread counts of trc_slice-19 and trc_top-24, so that
its databases, netlists and GDS can be compared with theirs, and then builds
and signs off the change on that database.

Release 2.0
-----------

Release 2.0, the tape-out base, was built and signed off by the release run
of runs trc_slice-19 and trc_top-24, at commit 5954e2b for the sign-off and
the top (the slice's stages at 8b4e801 and b0098de, with the same build
inputs; see below), with the four-state script of commit 37a9442.

**Verdicts (recorded runs, ``signoff run --record``):** trc_slice SIGNOFF
PASS, trc_slice-shift SIGNOFF PASS, trc_top SIGNOFF PASS, trc_top-shift
SIGNOFF PASS. **``signoff run --release``:** PASS on all four (trc_slice 30 passed, trc_slice-shift 29, trc_top 31, trc_top-shift 30).

How it ran. A fresh clone of the repository with an empty build/ folder,
bind-mounted on the checkout's path, in one folder throughout:

1. ``make finish-trc_slice NUM_CORES=7`` at commit 8b4e801 (19:56 UTC),
   synthesis to the slice's route stage. The top did not yet route clean
   (trc_top-22), and its fix (commit b0098de) changed the ECO's script,
   which the slice's ECO stage reads, so this make was stopped as the ECO
   began (21:00).
2. At commit b0098de, ``make finish-trc_slice`` and ``make VIEWS_FROM=final
   views-trc_slice`` at 7 threads. The stage digests kept synthesis to the
   route stage, whose inputs no commit between the two changes, and ran the
   slice's ECO, finish and final views (21:58).
3. At commit 5954e2b, which changes no build input of the slice,
   ``make signoff NUM_CORES=12 SIGNOFF_JOBS=4 RECORD=1 RELEASE=1`` (21:58 to
   01:02, where it exited non-zero only on the four-state script): every slice stage current, the top built from nothing,
   four recorded sign-off runs, the project's scripts and the four release
   runs.
4. The four-state simulations of that make failed on a stale expected
   ``ID`` value in the script (0x54524301, release 1.x's); every other
   script passed. Commit 37a9442 changes only that script. In a second
   clone of that commit whose build/ folder was a link to the release
   folder, ``make four-state`` and ``make SCRIPTS_FROM=final
   four-state-netlist`` then ran on the same databases: FOUR STATE PASS on
   the RTL and on the final netlists of both levels (39 records exported,
   ``root_flag[0]`` rose twice, no unknown on any checked control).

So the release is not one ``make signoff`` from an empty build/ folder, as
planned, but three makes and a rerun of one script in one folder, with a
fix to the top's flow and one to a script between them. The slice's
databases are byte for byte those of the development run trc_slice-18, and
the top's netlist that of trc_top-23. Thread counts: 7 for every slice
stage, 12 for the top's stages, 4 jobs for each slice sign-off run, 7 for
each top sign-off run and 6 for each release run.

Release 1.x against 2.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.x: trc_slice-15 and trc_top-19 (release 1.0's build), the top's
ECO of release 1.1 in trc_top_export_peak-02. Release 2.0: trc_slice-19 and
trc_top-24. Slack is the worst over register and output paths.

=======================================  ==================================  ==================================
figure                                   release 1.x                         release 2.0
=======================================  ==================================  ==================================
slice setup, func, SS / TT / FF          +5.3 / +156.0 / +229.0 ps           +26.4 / +199.3 / +255.4 ps
slice hold, func, SS / TT / FF           +22.0 / +13.4 / +3.9 ps             +37.9 / +22.7 / +14.4 ps
slice hold, shift, SS / TT / FF          +38.5 / +22.3 / +10.9 ps            +37.9 / +22.7 / +14.4 ps
slice worst setup path (SS)              ``rst_n`` to a VC-monitor clock-    ``rec_ready`` to
                                         gate enable, +5.3 ps                ``u_record_queue.rec_data[29]``,
                                                                             +26.4 ps
top setup, func, SS / TT / FF            +30.9 / +237.5 / +291.3 ps          +41.7 / +229.2 / +287.5 ps
                                         (1.1: +26.4 / +185.8 / +244.8)
top hold, func and shift, SS / TT / FF   +30.5 / +16.8 / +10.0 ps            +30.3 / +16.9 / +9.0 ps
top setup, shift                         0.0 ps (lockup latches borrow)      0.0 ps (lockup latches borrow)
worst signal slew at SS (320 ps)         slice pass; top 316.3 ps (1.0),     slice 271.8 ps; top: no pin over
                                         288.4 ps (1.1)                      280 ps in the ECO's last
                                                                             extraction
clock slew at TT (60 ps)                 slice 46.3, top 41.6 ps             slice 56.2, top 34.1 ps
port skew at SS (50 ps)                  slice 44.2, top 41.6 ps             slice 32.2, top 39.4 ps
power, func / shift (TT)                 slice 32.2 / 6.2 mW;                slice 32.5 / 6.3 mW;
                                         top 139.5 / 28.1 mW                 top 140.5 / 28.4 mW
static drop, func, worst rail            slice 0.329%, top 1.827%            slice 0.298%, top 1.840%
static drop, shift, worst rail           slice 0.042%, top 0.352%            slice 0.042%, top 0.356%
cells after synthesis                    slice 24,266; top 10,243            slice 24,319; top 10,461
spare cells, apart from the function's   none                                slice 24 groups, 264 cells;
                                                                             top 12 groups, 132 cells, and
                                                                             16 revision ties
hold buffers (share of cell area)        slice 5.93%, top 5.58%              slice 6.31%, top 5.86%
SLVT share of cells (32%)                slice 11.1%, top 12.1%              slice 11.5%, top 11.1%
flat timing across both levels           pass                                pass; setup +5.7 ps at SS,
                                                                             hold +9.0 ps at FF
=======================================  ==================================  ==================================

Releases 1.0 and 1.1
--------------------

This record keeps the status of releases 1.0 and 1.1 as the project's
README gave it at release 1.1 (commit e08620d). Release 1.0 was built at
commit 262d8f4 and release 1.1 at commit da1c28d, and each builds again from
its own commit. From release 2.0 on, the ``EXPORT_PEAK`` register is part of
the source and the ECO's stages and configurations are no longer in the
build.

Status at release 1.1
~~~~~~~~~~~~~~~~~~~~~

**Status: release 1.1, at commit da1c28d. Release 1.0's two levels and
the top's ``EXPORT_PEAK`` ECO are signed off, each in the functional
configuration and the shift variant.** The release run was
``make signoff NUM_CORES=7 RECORD=1 RELEASE=1`` on a fresh clone of commit
da1c28d with an empty build/ folder. Nothing was committed to the clone while
it ran, and it ran through without a stop in 5 h 6 min. The one make:

* rebuilt release 1.0 unchanged (runs trc_slice-16 and trc_top-20):
  every stage database and netlist equals that of release 1.0's build, the
  GDS is the same without its header dates, and both levels gave
  **SIGNOFF PASS** in both configurations with the same figures;
* built the ECO on the top's final database and gave **SIGNOFF PASS** in
  both ECO configurations, and ``signoff run --release`` then passed in both
  (run trc_top_export_peak-02);
* recorded all six runs in ``runs/signoff.csv``;
* ran the project's own scripts, which all pass on release 1.0 and on the
  ECO: scan shift (every chain of both levels, stagger active, the new flops
  in top chain 7), four-state, the target check, flat timing across both
  levels, the hand-off views and the drop maps.

Every run of this make used the current testbench. Release 1.0 itself stays
as released: its release build was commit 262d8f4 (runs trc_slice-15 and
trc_top-19), where ``signoff run --release`` passed at both levels. Those
release runs used the testbench of that commit, before the export-order and
sketch-word checks of run record mutants-01 were added.

**Release 1.1: the ``EXPORT_PEAK`` register as a functional ECO on the released
top.** The change comes as a patch set in ``eco/export_peak/`` (RTL, model and
testbench) that make applies to a copy of the sources. ``rtl/``, ``model/``,
``tb/``, ``sdc/`` and ``flow/`` stay as released, so ``make`` still rebuilds release
1.0 unchanged. The ECO's own stages (``make eco-export-peak``):

1. resynthesize the patched RTL with the released settings;
2. prove which registers' cones changed;
3. bring the new cones into the top's final database with every released
   cell held in place;
4. stitch the ten new flops into top chain 7;
5. repair, route the changed nets and write the GDS.

Its two sign-off configurations (``signoff/trc_top_export_peak.toml`` and its
shift variant) include the locked limits of the top and a frozen table on
release 1.0's final database. The register is defined in the interface
(section Peak FIFO level), and the integration notes list what changed from
1.0.

The top's last open item, port skew, is closed by the routed ECO, which now
puts a clock buffer before each group of port registers clocked early and
moves only those clocked more than 4.6% of the period late: port skew 41.6 ps
at SS against 50, clock slew 41.6 ps at TT against 60. Nothing is open in
``signoff/pending``. What the sign-off rests on without measuring it is listed
under the known weaknesses below, first among them the typical-only SRAM
views, from which every SRAM timing and power figure is an estimate.

The table's figures come from release 1.0's build (trc_slice-15 and
trc_top-19, commit 262d8f4, which trc_slice-16 and trc_top-20 repeat). Release
1.1's figures for the top are in the table under Release 1.1 ECO below.

.. list-table::
   :header-rows: 1

   * - target (specification)
     - trc_slice
     - trc_top
     - run
   * - 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 3% setup uncertainty
     - setup +5.3 ps
     - functional setup +30.9 ps; in shift mode the slice lockup latches borrow time, so sign-off's worst setup over both modes reads 0.0 ps
     - trc_slice-15, trc_top-19
   * - hold at SS and FF in both modes, 8 ps uncertainty
     - +3.9 ps (FF), shift +10.9 ps
     - functional +30.5 ps (SS), +10.0 ps (FF); shift +30.5 ps (SS), +10.0 ps (FF)
     - trc_slice-15, trc_top-19
   * - port budgets (headers 450 ps, VC 500 ps, root flags 550 ps, export 400 ps, register port 4 ns)
     - derived slice budgets with a -25 ps minimum, sdc check passes
     - sdc and constrained checks pass; port skew 41.6 ps at SS against 50
     - trc_slice-15, trc_top-19
   * - slice utilization 56%
     - 55.9% at the floorplan and 61.0% in the final database (target check), 61.5% as sign-off's placement figure
     -  
     - target check and sign-off, trc_slice-15
   * - channels between slices at most 10 um
     -  
     - 5.184 um
     - target check on the final top
   * - layers: slice M1 to M6, top M1 to M7, M8 and M9 power only
     - met
     - met
     - routing check, trc_slice-15, trc_top-19
   * - SLVT at most 32% of cells
     - 11.1%
     - 12.1%
     - target check on the final databases
   * - hold buffers under 8% of cell area
     - 5.93%
     - 5.58%
     - target check on the final databases
   * - static IR drop, functional workload (share: slice 0.4%, top 2.0%)
     - VDD 0.289%, VSS 0.329%
     - VDD 1.363%, VSS 1.827%
     - trc_slice-15, trc_top-19
   * - static IR drop, shift workload
     - VDD 0.040%, VSS 0.042%
     - VDD 0.268%, VSS 0.352%
     - shift variants of trc_slice-15 and trc_top-19
   * - clock slew at TT (ASAP7 60 ps) and port skew
     - 46.3 ps, 44.2 ps
     - 41.6 ps; port skew 41.6 ps (SS)
     - trc_slice-15, trc_top-19
   * - slew, capacitance and fanout
     - pass
     - pass; worst slew 316 ps at SS against 320, on ``place3552/A``
     - trc_slice-15, trc_top-19
   * - one header per port per cycle
     - 4.0 headers per cycle
     - 4.0
     - bench workload
   * - one record per two cycles on export
     -  
     - 0.5 records per cycle
     - bench backlog
   * - cells (planned 24,000 and 16,000)
     - 24,266
     - 10,243 of its own
     - synthesis
   * - DRC and LVS
     - pass
     - pass
     - trc_slice-15, trc_top-19
   * - scan shift through every chain, stagger active, functional inputs random
     - 8 chains of 673 and 674 flops pass
     - 40 chains pass, with the lockup latches and their ``test_mode`` bypasses, slices on their own phases
     - scan shift script on the final netlists
   * - no unknown control output after reset (four-state)
     -  
     - pass on RTL and on the final netlists
     - four-state script
   * - flat timing across both levels
     -  
     - functional setup +30.9 ps (SS), hold +30.5 ps (SS) and +10.0 ps (FF); shift hold +30.5 ps (SS) and +10.0 ps (FF); complete parasitics; pass
     - flat timing script on the final netlists of trc_slice-15 and trc_top-19
   * - testbench coverage and mutants
     - 100% lines and branches, 27 of 30 mutants with the testbench of 262d8f4, 28 of 30 with the current one
     - 100%, 27 of 30 with the testbench of 262d8f4, 29 of 30 with the current one
     - trc_slice-15, trc_top-19; trc_slice-16, trc_top-20


RTL freeze is declared at commit a2866d4, the last commit that changed
``rtl/``, with the slice outline of 76.464 x 123.120 um (9,414.2 um2, 55.9%
utilization at the floorplan). From here on an RTL change needs a reason
from a report, a review or a failing test, recorded in ``runs/``.

Known weaknesses: the slice's setup slack is
+5.3 ps, on a reset input that took hold buffers; the slice's views hold
single values per arc, written at an ideal input edge, and rest on the 40 ps
input slew limit and on a 25 ps setup allowance in the top's build, which
was estimated from one cell's Liberty table, not measured over the slice's
inputs; the top's tree builder clocks the ungated core registers some 100 ps
before the gated export branches, and the port skew of 41.6 ps rests on the
routed ECO, which puts one or two clock buffers before 35 early port
registers and moves two late ones up their branch (trc_top-18 and trc_top-19); the ECO's
first round reads the core clock's mean about 25 ps before the final one,
since its reroute lengthens the clock mux's output net, so its second round
buffers most early registers again; the ECO's moves reconnect a register to
the input of its leaf buffer without regard to the load that this adds there
(the cause of trc_top-17's clock slew failure), which the move threshold of
4.6% of the period now keeps to two registers; the latest port registers
(export, 41.7 ps after the mean) are under that threshold and set the port
skew; the ECO's setup repair found nothing under its margin in trc_top-17
to trc_top-19, so that repair has not yet been seen at work; the worst
signal slew of the top is 316 ps at SS against 320, on a long single-load
net (``net1622``) that the ECO's slew repair leaves, since the resizer's wire
estimate sees it under the limit; the tree step's shift-mode sessions do not
time the registers behind clock gates (OpenSTA passes no edge through an ICG
whose test enable is held at 1), so the routed ECO adds their shift-mode
delay cells (329 in trc_top-19); the ECO's delay-cell estimate is rough and
needs a second round to catch the loads that a first round's cells speed up;
the ECO places repeaters on long nets that case analysis holds constant by a
simple halfway rule; the tree builder leaves some clock gates of the top far
from their leaf, behind long-wire repair buffers; the shift-mode step and the
ECO use HB delay cells, which the platform's usual cell list excludes; the
SRAM views are typical only, so every SRAM figure is an estimate, and the
shift runs add the specification's 0.1 mW estimates on top of the SRAMs' own
Liberty power; and the mutants that survive the testbench (in the slice a
hash bit inverted for every key, ``cfg_rdata`` kept through reset and two
sketch stages clocked in every cycle, in the top one record-queue entry
loaded half a cycle early and the time holding register loaded in every
cycle) are taken as equivalent at the ports, or out of reach of a short run,
by reasoning and not by proof (run record mutants-01).

Release 1.1 ECO
~~~~~~~~~~~~~~~

The ECO of release 1.1 was built in the release run (run record
trc_top_export_peak-02). It gave **SIGNOFF PASS** in both of its
configurations, recorded, and ``signoff run --release`` passed in both. In the
functional configuration the eight planted faults of the new logic are
caught. The project's own scripts pass on its database: scan shift through
every chain with the stagger active and the new flops in chain 7, four-state
on the patched RTL and the final netlists, the target check, flat timing
with the slice and the drop maps. Its layout picture is
``runs/trc_top_export_peak_final.png`` and its drop maps are
``runs/ir/trc_top_export_peak_*.png``. The development run on release 1.0's
build (trc_top_export_peak-01) gave the same databases byte for byte, and
its record gives the ECO's trials.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (trc_top-20)
     - release 1.1 (trc_top_export_peak-02)
   * - functional setup at SS, TT, FF
     - +30.9, +237.5, +291.3 ps
     - +26.4, +185.8, +244.8 ps
   * - functional hold at SS, TT, FF
     - +30.5, +16.8, +10.0 ps
     - +30.5, +16.8, +10.0 ps
   * - shift hold at SS, FF
     - +30.5, +10.0 ps
     - +30.5, +10.0 ps
   * - worst signal slew at SS (limit 320 ps)
     - 316.3 ps at ``place3552/A``
     - 288.4 ps at ``eco_slew5435/A``
   * - clock slew at TT (limit 60 ps)
     - 41.6 ps
     - 40.8 ps
   * - power, functional and shift
     - 139.5 and 28.1 mW
     - 139.5 and 28.1 mW
   * - static drop, VDD and VSS, functional then shift (share 2.0%)
     - 1.363%, 1.827%; 0.268%, 0.352%
     - 1.363%, 1.827%; 0.268%, 0.352%
   * - top cells placed, cell area
     - 14,076, 2,044.8 um2
     - 14,181, 2,059.6 um2
   * - hold buffers, SLVT (target check)
     - 5.58%, 12.1%
     - 5.55%, 12.0%
   * - top flops on chains, chain 7
     - 2,577, 322 flops
     - 2,587, 332 flops
   * - mutants (bench, current testbench), control mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - cells added, removed, resized, moved
     -  
     - 238, 133, 0, 0 (goals at most 325, 133, 0, 0)
   * - nets rerouted
     -  
     - 1,022 (goal at most 1,600)


The worst setup path at SS is still the register core's read data, now
``command_address_q[10]`` to ``core_read_data[26]``, a bit whose cone the patch
did not change but whose address net gained the new cones' loads. The ECO's
setup repair before routing sized nothing under its margin but added one
buffer, and its slew repair buffered the new cones' long wires (12 buffers);
a setup repair after routing stops with RSZ-0074 in this flow and is not
run (run record trc_top_export_peak-01). At TT and FF the worst path ends at
the north-edge output ``root_flag[0]`` (+185.8 ps at TT and +65.5 ps at SS,
against +254.4 and +181.4 on the same port in release 1.0): a copied
read-multiplexer cell, placed 69 um away near the read data register, reads
the flag from its first inverter, whose load grows from 1.5 to 14.7 fF (run record trc_top_export_peak-02, section
Where the ECO lost setup).

The ECO of release 1.1 adds its own weaknesses: its setup repair runs
only before routing, on the placement estimate, because the resizer stops with RSZ-0074 once the incremental
global route has started; its slew splits follow the flow's 280 ps list
from a two-corner session and put two buffers on a root-flag net that
sign-off had under the limit; the worst functional setup at SS falls to
+26.4 ps on a read-data bit whose address net gained the new cones' loads;
the cone planner reused ``root_flag[0]``'s first net for a far load, so that
output loses 116 ps at SS, and nothing repairs a path with that much slack;
the ten new flops make chain 7 ten flops longer than the others; the
testbench does not repeat a read that a register-port reset cuts off while
the master holds ``csr_req``; and ``ID`` is unchanged, so software cannot
tell release 1.1 from 1.0 (run records trc_top_export_peak-01 and -02).

The specification is in ``doc/`` (``specification.rst``, ``interface.rst``,
``design_review.rst``, ``integration.rst``), the run records, the layout pictures
and the IR maps in ``runs/``.
