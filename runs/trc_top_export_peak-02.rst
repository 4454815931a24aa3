trc_top_export_peak-02: release 1.1
===================================

State: ``make signoff NUM_CORES=7 RECORD=1 RELEASE=1`` on a fresh clone of
commit da1c28d at the checkout's path, with an empty build/ folder, at 7
threads. Nothing was committed to the clone while the make ran. The one make
rebuilt release 1.0 (run records trc_slice-16 and trc_top-20, both the same
as release 1.0's build down to the byte), signed off both levels in both
configurations with ``--record``, ran the project's own scripts on 1.0, built
the ECO from the top's final database, checked its frozen list, wrote its
hand-off views, signed off both ECO configurations with ``--record``, and
then ran ``signoff run --release`` on both ECO configurations beside the
ECO's own scripts. The make took 5 h 6 min (22:45 UTC to 03:51 UTC the next day).

This is the release run of 1.1. Its patch, plan, patch session, hold rounds
and routing are those described in run record trc_top_export_peak-01, the
development run on release 1.0's build, and came out the same: the plan
(``build/trc_top_export_peak/plan.tcl``) is the same file, every database
of the ECO's stages (``synth``, ``patched``, ``eco``, ``hold_0`` to
``hold_2``, ``final``) and the final netlist are byte for byte those of
trc_top_export_peak-01, and the GDS is the same without its header dates.
The synthesized netlist differs only in the source paths that Yosys writes
into its attributes (the two builds lie in different folders).

The ECO's log
-------------

::

    cones: 30 sinks changed, 530 sinks of u_register_core proved unchanged, 10 new flops, 207 cells copied, 203 nets reused, 10 rounds
    eco: released top, setup 30.9 ps, hold 10.0 ps
    eco: 1 nets at or over 304.0 ps at SS: net1622 {{place3552/A 316.3}}
    eco: 217 cells added, 133 dead cells removed
    eco: 10 new flops on clknet_leaf_21_core_clk_regs, in the chain after u_time_base.u_timestamp.g_part\[0\].value_q\[12\]$_SDFF_PN0_ and before u_time_base.u_timestamp.g_part\[0\].value_q\[13\]$_SDFF_PN0_
    eco: patched and placed, setup 51.5 ps, hold -19.5 ps
    eco: net1622 ({place3552/A 316.3}) on a repeater at 79.4 3.6
    eco: repair_design added 12 cells
    eco: setup repair from 55.8 ps to 55.8 ps, 1 cells added
    eco: figures: 231 cells added, 133 removed, 0 resized, 0 moved, 884 nets rerouted
    eco: routed patch, setup 27.2 ps, hold 9.8 ps
    eco: _00832_ split, 1 of its loads on a buffer at 328.302 131.618
    eco: _06658_ split, 7 of its loads on a buffer at 338.607 132.581
    eco: _06717_ split, 10 of its loads on a buffer at 346.474 133.704
    eco: _07110_ split, 4 of its loads on a buffer at 325.653 132.569
    eco: u_event_log.ram_write_data_q[34]$_DFF_P_/SI at 23.2 ps of hold after 1 delay cells
    eco: u_event_log.ram_write_data_q[34]$_DFF_P_/SI short by 0.2 ps in shift mode, 1 delay cells
    eco: 2 delay cells, 35 nets rerouted
    eco: routed patch, setup 26.4 ps, hold 10.0 ps
    eco: 0 functional and 0 shift-mode hold endpoints under their margins
    eco: _00832_ split, 1 of its loads on a buffer at 328.356 131.355
    eco: 0 delay cells, 3 nets rerouted

``make frozen-export-peak`` wrote the frozen table again from this build's
list of removed cells, and it equals the committed
``eco/export_peak/frozen.toml``.

Sign-off
--------

The recorded runs (``signoff run`` with ``--record``, 7 threads each, side
by side)::

    SIGNOFF PASS trc_top_export_peak-shift: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS trc_top_export_peak: 31 passed; not applicable: antenna, rebuilt, record

The release runs (``signoff run --release``, 6 threads each, with
``--out build/release/NAME``, beside the ECO's scripts)::

    SIGNOFF PASS trc_top_export_peak-shift: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS trc_top_export_peak: 32 passed; not applicable: antenna, rebuilt

The release bars compare each figure with the record and found them equal
(``PASS record 17 of 17``); the make then checked that all six recorded runs
and both release runs passed, and ended with exit status 0.

``runs/signoff.csv`` did not change when the two runs were recorded: every
recorded figure equals trc_top_export_peak-01's.

==================================  ========================  ===========================
Figure                              release 1.0 (trc_top-20)  release 1.1 (this run)
==================================  ========================  ===========================
functional setup, SS / TT / FF      +30.9 / +237.5 / +291.3   +26.4 / +185.8 / +244.8 ps
functional hold, SS / TT / FF       +30.5 / +16.8 / +10.0     +30.5 / +16.8 / +10.0 ps
shift hold, SS / TT / FF            +30.5 / +16.8 / +10.0     +30.5 / +16.8 / +10.0 ps
worst signal slew at SS             316.3 (``place3552/A``)   288.4 ps (``eco_slew5435/A``)
clock slew at TT                    41.6                      40.8 ps
power, functional / shift           139.5 / 28.1              139.5 / 28.1 mW
static drop VSS, func. / shift      1.827% / 0.352%           1.827% / 0.352%
placed cells, cell area             14,076, 2,044.8 um2       14,181, 2,059.6 um2
top flops on chains, chain 7        2,577, 322                2,587, 332
mutants, control mutants            29 of 30, 19 of 20        29 of 30, 19 of 20
cells added / removed / resized     ``-``                     238 / 133 / 0
cells moved, nets rerouted          ``-``                     0, 1,022
==================================  ========================  ===========================

Goals of the ECO's configurations, set from the patch before the ECO was
first run: at most 325 cells added, 133 removed, 0 resized, 0 moved and
1,600 nets rerouted. All are met.

Equivalence proves the ECO's netlist against the resynthesized patched RTL.
The frozen table compares the ports, the pins and their order, the outline,
the place of every start cell and the clock tree with release 1.0's final
database, with the 133 removed cells and the ten new flops (as clock sinks)
excepted. The eight planted faults of the new logic each fail the bench.

The project's own scripts on the ECO's database::

    PASS chain scan_top_in[7] 332 flops, not inverting, 0 of 1453 bits wrong
    chains of the top on phase 0: 2587 flops, 322 to 332 a chain
    SCAN SHIFT PASS    (the slices' 32 chains and the top's 8, stagger active)
    FOUR STATE PASS    (patched RTL, and the final netlists)
    PASS slvt 12.0% of 14181 cells are SLVT, at most 32%
    PASS hold_buffers 1641 hold buffers, 114.3 of 2059.6 um2 (5.55%), under 8%
    PASS channels 4 slices, channels 5.184 5.184 5.184 um, at most 10
    TARGETS PASS
    PASS setup func SS worst slack 26.2 ps at u_register_core.core_read_data[26]$_SDFF_PN0_/D
    PASS hold func SS worst slack 30.5 ps at g_link[0].u_record_link.g_word[2].word_q[0]$_DFF_P_/SI
    PASS setup func FF worst slack 244.8 ps at root_flag[0]
    PASS hold func FF worst slack 10.0 ps at g_feed[0].time_now_q[10]$_DFF_P_/SI
    PASS hold shift SS worst slack 30.5 ps at g_link[0].u_record_link.g_word[2].word_q[0]$_DFF_P_/SI
    PASS hold shift FF worst slack 10.0 ps at g_feed[0].time_now_q[10]$_DFF_P_/SI
    FLAT TIMING PASS
    slew 288.4 ps at eco_slew5435/A        (worst signal slew at SS, sign-off extraction; limit 320)
    chain 7: 332 flops, lockup latches scan_lockup_top
    HANDOFF PASS trc_slice
    HANDOFF PASS trc_top                   (the ECO's views, build/handoff/export_peak/)
    IR MAP DONE build/signoff/trc_top_export_peak VDD: worst 9.54 mV (1.363%) at u_slice_3
    IR MAP DONE build/signoff/trc_top_export_peak VSS: worst 12.79 mV (1.8271%) at u_slice_0
    IR MAP DONE build/signoff/trc_top_export_peak-shift VDD: worst 1.88 mV (0.26843%) at u_slice_3
    IR MAP DONE build/signoff/trc_top_export_peak-shift VSS: worst 2.47 mV (0.35229%) at u_slice_0

The twelve drop maps of this make (four for each level of release 1.0, four
for the ECO) are byte for byte those in ``runs/ir/``.

Where the ECO lost setup
------------------------

Read afterwards from the sign-off extraction of trc_top_export_peak-01 at TT
(the same layout as this run's), with the top's functional SDC and
``report_checks -to root_flag[0]``:

* The worst setup at SS is still the register core's read data: from
  ``command_address_q[10]`` to ``core_read_data[26]``, +26.4 ps, a bit whose
  cone the patch kept but whose address net gained the new cones' loads.
* At TT and FF the worst path ends at the north-edge output
  ``root_flag[0]``: +185.8 ps at TT against +254.4 in release 1.0, +65.5 ps
  at SS against +181.4, and +244.8 ps at FF against +291.3. The cause is one
  new load. The read multiplexer's copied cell ``eco__12263_``
  (``AO221x1``), placed near the read data register at x = 326.2 um, reads
  the flag from net ``net828``, the output of the inverter ``_09115_``
  (``INVx1``) at x = 257.0 um beside the flag register. The inverter's load
  grows from 1.5 to 14.7 fF, its rising output slew at TT from 18 to 145 ps,
  and the rising edge at the port arrives 69 ps later (579.0 against 509.9
  ps). The port budget's
  reference register also changed (``g_part[1].value_q[13]`` to
  ``value_q[1]`` of the export counter, picked as the register nearest the
  mean clock arrival, which the ten new flops moved), at nearly the same
  clock arrival. The ECO's setup repair does not act on a path with this
  much slack, and the cone planner reuses the flag's first net, not its
  buffered copy one stage later. A buffer at the tap, or the tap moved to
  ``net3307``, would give the slack back; this was not done in 1.1.

What failed or went unchecked
-----------------------------

* The setup repair after routing is not run, because it stops with RSZ-0074
  once the incremental global route has started (run record
  trc_top_export_peak-01). The setup repair before routing, on the placement
  estimate, added one buffer.
* The slew splits follow the flow's 280 ps list from a two-corner session.
  They put a buffer on ``root_flag[8]``'s net (``_00832_``), which release
  1.0's sign-off had under the limit, and split it again in the second
  round.
* The testbench does not test a read that a register-port reset cuts off
  while the master holds ``csr_req``; the interface states that the read is
  then carried out again and the first interval's peak is lost.
* ``ID`` is unchanged from release 1.0, so software cannot tell the two
  releases apart (Nonthra-TRC design review, case P6).
* The SRAM views are typical only, as for release 1.0, so every SRAM timing
  and power figure is an estimate.
* ``signoff run --release`` was not run again on release 1.0's four
  configurations in this make; their release runs are those of
  trc_slice-15 and trc_top-19.
