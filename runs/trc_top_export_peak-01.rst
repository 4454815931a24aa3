trc_top_export_peak-01: release 1.1's EXPORT_PEAK ECO on the released top
==========================================================================

State: the ECO's stages (``make eco-export-peak``, then the hand-off and
both sign-off runs with ``--record``) on the release build of 1.0
(trc_slice-15, trc_top-19, commit 262d8f4), whose stages ``make`` left in
place: ``make finish-trc_slice`` and ``make finish-trc_top`` at the ECO's
commit rebuilt nothing, so the stage digests of ``rtl/``, ``model/``,
``tb/``, ``sdc/`` and ``flow/`` equal those of trc_top-19's build. This is a
development run. The release run of 1.1, one ``make signoff`` from a clean
checkout, has not been made.

The patch
---------

``eco/export_peak/rtl.patch`` adds the ten-bit peak register and its read
arm to ``trc_register_core`` (Nonthra-TRC Interface, section Peak FIFO
level). The model and testbench patches add the peak to the reference
model's register reads and checks in the backlog, resets, register and
shift_load runs. The patched RTL was synthesized with the released top's
settings (10,361 cells against 10,250).

The plan (``build/trc_top_export_peak/plan.log``) compares both synthesized
netlists by simulation from shared random register, macro and port values,
and proves with a SAT run on a miter of the two cones what simulation does
not separate::

    cones: 30 sinks changed, 530 sinks of u_register_core proved unchanged, 10 new flops, 207 cells copied, 203 nets reused, 10 rounds

The changed sinks are the D pins of ``core_read_data[9:0]`` and the ten new
``export_peak_q`` flops. Every other register keeps its released cone. A
structural comparison alone had found 1,113 changed sinks, because the
mapper restructures the whole top once its input changes, and was replaced
by the proofs.

The patch session
-----------------

``eco/export_peak/eco.tcl`` works on a copy of the released top's final
database. It creates the 207 cells and the ten flops (as ``SDFHx1``, the
flow's scan twin of the synthesized ``DFFHQNx1``), connects the reused nets
at their released drivers' output pins, moves the ten changed D pins to the
new cones, and sweeps the cells that no load reads any more, back to
registers, macros and ports. Each new cell starts at the centre of its nets'
nearest released pins, weighted towards its output, and detailed placement
legalizes the new cells with every released cell locked. The new flops join
the leaf net ``clknet_leaf_21_core_clk_regs`` of the timestamp flops
``u_time_base.u_timestamp.g_part[0].value_q[12]`` and ``[13]``, and the
chain link between those two, so chain 7 passes through them in bit order.
The session then repairs the new cells on the placement estimate with every
released cell and every net without a new cell held, routes the nets whose
pins changed and the nets of the released cells beside new ones, and places
the fill again::

    eco: released top, setup 30.9 ps, hold 10.0 ps
    eco: 1 nets at or over 304.0 ps at SS: net1622 {{place3552/A 316.3}}
    eco: 217 cells added, 133 dead cells removed
    eco: 10 new flops on clknet_leaf_21_core_clk_regs, in the chain after u_time_base.u_timestamp.g_part\[0\].value_q\[12\]$_SDFF_PN0_ and before u_time_base.u_timestamp.g_part\[0\].value_q\[13\]$_SDFF_PN0_
    eco: patched and placed, setup 51.5 ps, hold -19.5 ps
    eco: net1622 ({place3552/A 316.3}) on a repeater at 79.4 3.6
    eco: repair_design added 12 cells
    eco: setup repair from 55.8 ps to 55.8 ps, 1 cells added
    eco: 49616 fill cells before the step, 49057 of them again in place under their names
    eco: figures: 231 cells added, 133 removed, 0 resized, 0 moved, 884 nets rerouted

The slew review of release 1.0 is done here: the session times the released
top on the sign-off extraction of trc_top-19 at SS and gives each net at or
over 95% of the 320 ps limit a repeater halfway along it. Only ``net1622``
was that close. The hold figure of -19.5 ps after placement is the estimate
of the changed clock leaf, and the routed patch read +9.8 ps.

Setup repair at work
--------------------

The setup repair of the patch session holds every released cell and net, so
it can only size the new cells and buffer the nets that they touch. With its
margin at 40 ps it found nothing, because the placement estimate read the new
paths at +51.5 ps. The first routed patch with that margin (the cones then
spread evenly between the slice multiplexer and the read data register)
came out at -173 ps on ``core_read_data[2]``, three unsized stages each
driving some 80 um of wire. Since then each cone gathers near its register,
the repair's margin is 70 ps (the estimate read the new paths 32 ps better
than routing), and ``repair_design`` buffered the long wires into the cones
(12 buffers). The setup repair then found four endpoints under the margin,
of which only released paths that it may not change stayed under it, and
added one buffer::

    [INFO RSZ-0094] Found 4 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 4 out of 4 (100.00%) violating endpoints...
        final |       0 |       0 |        1 |      0 |     0 |    +0.0% |   55.764 |    -8392.9 |        0.0 |      3 | u_slice_0/rec_ready
    [INFO RSZ-0040] Inserted 1 buffers.

A setup repair after routing, on the extraction, was tried in the hold
rounds and stopped: once ``global_route -start_incremental`` runs, the
resizer builds the trees of the nets that it changes from the global routes,
and on the routed patch it failed on a kept net (``[ERROR RSZ-0074] Failed
to build tree from global routes for pin 'place3190/Y' and net 'net3181'``).
The flow's own ECO repairs setup in the same place and had never found a
path to change, so this is the first time that the trap showed.

The hold rounds
---------------

Each round lists the misses of both modes on the routed database with the
flow's own ECO steps (``flow/lib/eco.tcl``: extraction and the slew list,
then one shift-mode session a corner), splits each net that the list holds
over the ECO's 280 ps, and puts delay cells before each hold endpoint under
its margin (10 ps, and 30 ps in shift mode at SS)::

    eco: routed patch, setup 27.2 ps, hold 9.8 ps
    eco: 1 functional and 1 shift-mode hold endpoints under their margins
    eco: _00832_ split, 1 of its loads on a buffer at 328.302 131.618
    eco: _06658_ split, 7 of its loads on a buffer at 338.607 132.581
    eco: _06717_ split, 10 of its loads on a buffer at 346.474 133.704
    eco: _07110_ split, 4 of its loads on a buffer at 325.653 132.569
    eco: u_event_log.ram_write_data_q[34]$_DFF_P_/SI at 23.2 ps of hold after 1 delay cells
    eco: 2 delay cells, 35 nets rerouted
    eco: routed patch, setup 26.4 ps, hold 10.0 ps
    eco: 0 functional and 0 shift-mode hold endpoints under their margins
    eco: _00832_ split, 1 of its loads on a buffer at 328.356 131.355
    eco: 0 delay cells, 3 nets rerouted

The splits came from the first sign-off of this ECO, which failed on slew:
the decode net ``_06717_``, which the patch gave new loads, read 345.8 ps at
SS on two of its 21 loads (``_11564_/A1``, ``_11632_/A1``) against 320, with
20 pins over the limit in all. Every other check of that sign-off passed.

Routing the patch
-----------------

Three detailed routes of the patch did not end clean before the one that
did:

* With the nets whose pins changed and the nets of the released cells
  beside new ones routed again (787 nets), the router left three to five
  shorts of ``net2731``, a decode net of the register core, against the
  obstruction strip along slice 3's east edge at x = 324.6 um (the strip
  that ``flow/trc_top/route.tcl`` blocks), after 60 iterations. Routing
  that net again, or every net with a pin within 10 um of the markers,
  gave the same shorts and more.
* With only the nets whose pins changed routed again, the router stopped on
  an untouched scan input without an access point
  (``[ERROR DRT-1231] Pin u_root_detector.g_pair\[27\].run_q\[3\]$_SDFF_PP0_/SI``).
  Routed again with that net's wire removed, it stayed at 353 violations
  against the kept wires beside the new cells for 26 iterations.
* The route that passed keeps the neighbours' rerouting and gives the global
  router a region adjustment of 0.9 on M2 to M6 from 2 um inside to 1 um
  outside each slice's east and west edges, so that no new guide runs
  through the strips. It ended with no violation after seven iterations.

The session also retries a route once for each pin without an access point
and twice for the nets of any marker, and writes the database beside the
report when markers remain.

Sign-off
--------

Both configurations were run with ``--record`` on the ECO's final database
(``build/trc_top_export_peak/final.odb``)::

    SIGNOFF PASS trc_top_export_peak-shift: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS trc_top_export_peak: 31 passed; not applicable: antenna, rebuilt, record

Equivalence proves the ECO's netlist against the resynthesized patched RTL
(``PASS equiv 6 of 6``, compared with ``scan_en`` and ``test_mode`` at 0).
The frozen table compares the ports, the pins and their order, the outline,
the place of every start cell and the clock tree with release 1.0's final
database. Its exceptions are the 133 cells that the sweep removed and the
ten new flops as clock sinks (``eco/export_peak/frozen.toml``, written by
``eco/export_peak/frozen.py`` from the ECO's list of removed cells, which
``make frozen-export-peak`` compares with a rebuild). The eight planted
faults of the new logic each fail the bench (``PASS faults 8 of 8``).

==================================  ======================  ===========================
Figure                              trc_top-19              trc_top_export_peak-01
==================================  ======================  ===========================
functional setup, SS / TT / FF      +30.9 / +237.5 / +291.3  +26.4 / +185.8 / +244.8 ps
functional hold, SS / TT / FF       +30.5 / +16.8 / +10.0   +30.5 / +16.8 / +10.0 ps
shift hold, SS / TT / FF            +30.5 / +16.8 / +10.0   +30.5 / +16.8 / +10.0 ps
worst signal slew at SS             316.3 (``place3552/A``)  288.4 ps (``eco_slew5435/A``)
clock slew at TT                    41.6                    40.8 ps
power, functional / shift           139.5 / 28.1            139.5 / 28.1 mW
static drop, functional / shift     1.827% / 0.352%         1.827% / 0.352% (VSS)
placed cells, cell area             14,076, 2,044.8 um2     14,181, 2,059.6 um2
mutants, control mutants            27 of 30, 19 of 20      29 of 30, 19 of 20
cells added / removed / resized     ``-``                   238 / 133 / 0
cells moved, nets rerouted          ``-``                   0, 1,022
==================================  ======================  ===========================

The worst signal slew comes from ``eco/export_peak/worst_slew.tcl`` on each
run's own layout and SS extraction; on trc_top-19 it gives sign-off's 316.3
ps. The worst setup path at SS runs from ``command_address_q[10]`` to
``core_read_data[26]`` (+26.4 ps), a bit whose cone the patch kept but whose
address net gained loads of the new cones; ``core_read_data[5]`` reads +35.7
ps. The setup at TT and FF ends at ``root_flag[0]`` (+185.8 ps at TT), about
50 ps below release 1.0's worst, which was not analysed further.

The project's own scripts on the ECO's database::

    PASS chain scan_top_in[7] 332 flops, not inverting, 0 of 1453 bits wrong
    chains of the top on phase 0: 2587 flops, 322 to 332 a chain
    SCAN SHIFT PASS
    FOUR STATE PASS    (patched RTL, and the final netlists)
    PASS slvt 12.0% of 14181 cells are SLVT, at most 32%
    PASS hold_buffers 1641 hold buffers, 114.3 of 2059.6 um2 (5.55%), under 8%
    PASS channels 4 slices, channels 5.184 5.184 5.184 um, at most 10
    TARGETS PASS
    PASS setup func SS worst slack 26.2 ps at u_register_core.core_read_data[26]$_SDFF_PN0_/D
    PASS hold func FF worst slack 10.0 ps at g_feed[0].time_now_q[10]$_DFF_P_/SI
    FLAT TIMING PASS
    HANDOFF PASS trc_slice
    HANDOFF PASS trc_top
    IR MAP DONE build/signoff/trc_top_export_peak VDD: worst 9.54 mV (1.363%) at u_slice_3
    IR MAP DONE build/signoff/trc_top_export_peak VSS: worst 12.79 mV (1.8271%) at u_slice_0
    IR MAP DONE build/signoff/trc_top_export_peak-shift VDD: worst 1.88 mV (0.26843%) at u_slice_3
    IR MAP DONE build/signoff/trc_top_export_peak-shift VSS: worst 2.47 mV (0.35229%) at u_slice_0

The maps are in ``runs/ir/trc_top_export_peak_*.png`` and the layout picture
in ``runs/trc_top_export_peak_final.png``.

What failed or went unchecked
-----------------------------

* The release run of 1.1 (one ``make signoff`` from a clean checkout with an
  empty build/ folder) has not been made, and ``signoff run --release`` has
  not been run on the ECO configurations. This run used the stages of the
  release build of 1.0 that ``make`` left in place.
* The setup repair after routing is not run, because it stops with RSZ-0074
  once the incremental global route has started. The setup repair before
  routing found its four endpoints on the placement estimate and added one
  buffer.
* The slew splits act on the flow's find list, which uses the ECO's 280 ps
  on a two-corner session. One of them put a buffer on ``root_flag[8]``'s
  net (``_00832_``), which sign-off of release 1.0 had under the limit, and
  split it again in the second round.
* A read that a register-port reset cuts off while the master holds
  ``csr_req`` is carried out again as a new transfer, which loses the first
  interval's peak. The interface states this, and the testbench does not
  test it, since its master drops ``csr_req`` on that reset.
* The SRAM views are typical only, as for release 1.0.
