trc_top-18: the top from an empty build for release 1.0
======================================================

State: ``make signoff NUM_CORES=7 RECORD=1`` on commit 9d5ee26 with an empty
build/ folder, at 7 threads. While the slice was built, commits 3be34f6 to
4acfcf3 changed the top's ECO stage (``flow/lib/eco.tcl``) and moved
``ECO_PORT_SKEW`` from the Makefile into the top's configuration; they
landed before the top's ECO stage began, and no input of an earlier stage
changed, so every stage of this build has the content digest of commit
4acfcf3. The top's stages up to routing came out as trc_top-17's (the same
placement, tree, global-route wire length of 191,937 um, and the same
timing before the ECO). The make ran through without a stop in 4 h 35 min.
After the records landed, each stage stamp of both levels (synthesis to
routing, the top's ECO and both finish stages) was made again at the landed
commit and none reported a changed input, so the build is that of the landed
checkout.

Trials
------

Before the top of this build reached its ECO, the ECO was run on a copy of
trc_top-17's build (same routed database), each trial followed by
``make finish-trc_top`` and ``signoff run --only clocks,timing``:

* the first version of the early-register buffer stopped in insert_buffer
  with EST-0104, since it came after the moves, which the database makes
  behind the estimator's back; the buffers now go in first;
* the second's log showed the core reset synchronizer's first stage missing
  from the early registers, since its data pin has no hold check, from which
  the ECO took each register's clock; it was stopped in its first reroute,
  and such a register now takes its clock pin's only clock;
* the third, with one threshold of 4.6% each way, passed the clocks check,
  with port skew 45.1 ps at SS on ``u_root_detector.root_flag[15]``: the
  first round had read that register 41.7 ps early and left it in place;
* the fourth, with 3.5% before the mean and 4.6% after it (the version of
  this build), passed the clocks check with port skew 41.6 ps, as this build
  did.

What changed
------------

The ECO measures each port register's clock arrival at SS against the mean
of its clock's registers, as sign-off's port skew does, and now acts on both
sides:

* a port register clocked more than 3.5% of the period (35 ps of ``clk``)
  before the mean gets a clock buffer in front of its clock pin, one
  ``BUFx8`` for the early port registers of each leaf net, placed at their
  centre;
* one clocked more than 4.6% (46 ps) after the mean moves up its branch, as
  before; at 4% trc_top-17 moved 46 export registers onto their tree's root
  net and broke the clock slew limit at TT.

A register whose data pin has no hold check (the reset synchronizers' first
stages, whose inputs are false paths for hold) now takes its clock pin's
only clock, where it was left out before; the core synchronizer's first
stage was 56.2 ps early at sign-off in trc_top-17.

The early registers are those of the ungated core tree: the tree builder
clocks the root flags, the core reset and its synchronizer some 55 to 60 ps
before the core clock's mean, which the gated branches (the export
registers among them) hold about 40 ps after it.

The ECO
-------

First round, on the routed database::

    eco: before, slow corner: setup -27.9 ps, hold 14.8 ps, 0 hold endpoints under 10 ps, 7 slew and capacitance violations (3 held constant)
    eco: before, fast corner: setup 285.6 ps, hold -0.1 ps, 33 hold endpoints under 10 ps, 2 slew and capacitance violations (1 held constant)
    eco: 119 port registers on clk, mean clock arrival of its registers 417.9 ps at SS, delayed beyond 35.0 ps before it, moved up beyond 46.0 ps after it
    eco: 2 port registers moved up their clock branch        (record-FIFO slot registers, 59.0 and 56.1 ps late)
    eco: 34 early port registers behind a clock buffer       (9 buffers; 39.5 to 59.6 ps early)
    eco: 33 hold buffers
    eco: 313 shift-mode delay cells
    eco: after, slow corner: setup 31.1 ps, hold 22.9 ps, ...
    eco: after, fast corner: setup 273.2 ps, hold 4.0 ps, 11 hold endpoints under 10 ps, ...

The first round reads the mean of ``clk`` at 417.9 ps; its second round read
442.2 ps. A probe of trc_top-17's routed and final databases (one corner
loaded, extracted parasitics) found the same shift there: after the ECO's
reroute the clock mux's output net ``core_clk`` carried 10.9 fF instead of
7.4 fF, its slew at SS rose from 64 to 92 ps, and every register behind the
mux came about 20 ps later, the gated branches a little more. The trial ECO
of trc_top-17 with only two registers moved showed the same rise, so it does
not come from the ECO's clock edits. Measured against the second round's mean,
26 of the registers that the first round had buffered were still 36.6 to
40.2 ps early, and one more export-counter register 41.5 ps early; the second
round put a clock buffer in front of each of these groups (7 buffers, 27
registers), so that most early port registers now sit behind two.

Second round: 13 hold buffers and 16 shift-mode delay cells; setup +30.9
ps at SS and hold +10.0 ps at FF in the flow's own timing, and no net open
after either reroute. The setup repair found nothing under its 5 ps margin in
either round: the -27.9 ps path of the routed top was gone once the first
round's edits were made.

Results
-------

::

    SIGNOFF PASS trc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trc_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check, trc_top-17's one failure::

    pass port_skew/func/SS/clk: 0.041619 ns (at most 0.05), u_export.exp_data[6]$_DFF_P_/CLK at 0.4845, mean 0.4428; 0 of 118 port registers over
    pass port_skew/func/FF/clk: 0.03287 ns (at most 0.05), u_export.exp_data[12]$_DFF_P_/CLK at 0.2903, mean 0.2574; 0 of 118 port registers over
    pass slew/func/TT: 41.565 ps (at most 60), u_event_log.upper_mask_q[30]$_SDFF_PP1_/CLK; 0 of 2578 pins over

The port skew is now set by the latest export registers, 41.7 ps after the
mean, which the ECO leaves in place under its 4.6% threshold. Setup +30.9 ps
at SS (the register core's ``core_read_data[5]``), +237.5 at TT, +291.3 at
FF; hold +30.5 ps at SS, +16.8 at TT, +10.0 at FF; shift-mode hold +30.5 ps
at SS and +10.0 at FF; worst slew 316 ps at SS on ``place3552/A`` (at most
320); power 139.5 mW functional and 28.1 mW in shift mode; drop 1.363% (VDD)
and 1.827% (VSS) functional, 0.268% and 0.352% in shift mode; DRC and LVS
clean; mutants 27 of 30 and 19 of 20; 2,044.8 um2 of cells.

The hand-off readback passed at both levels (``HANDOFF PASS trc_slice``,
``HANDOFF PASS trc_top``); no cell output of the top is left without a load
now, since the two moves emptied no leaf buffer.

Own scripts on this build
-------------------------

* scan shift: every chain of both levels passes on the final netlists with
  the stagger active (``SCAN SHIFT PASS`` at both levels: the slice's 8
  chains of 673 and 674 flops alone, and at the top 40 chains, the 32 through
  the four slices and the top's own 8 of 322 and 323 flops);
* four-state: pass on the RTL and on the final netlists;
* targets: pass at both levels (top: 1,639 hold buffers, 114.2 of 2,044.8
  um2 of cells, 5.58%; SLVT 12.1%; channels 5.184 um; slice: 5.93%, SLVT
  11.1%, 55.9% at the floorplan);
* flat timing: pass, with complete parasitics::

      PASS setup func SS worst slack 30.9 ps at u_register_core.core_read_data[5]$_SDFF_PN0_/D
      PASS hold func SS worst slack 30.5 ps at g_link[0].u_record_link.g_word[2].word_q[0]$_DFF_P_/SI
      PASS setup func FF worst slack 284.3 ps at u_slice_1/occupancy_c0[18]$_SDFF_PN0_/D
      PASS hold func FF worst slack 10.0 ps at g_feed[0].time_now_q[10]$_DFF_P_/SI
      PASS setup shift SS worst slack 0.0 ps at scan_lockup_0_4/D
      PASS hold shift SS worst slack 30.5 ps at g_link[0].u_record_link.g_word[2].word_q[0]$_DFF_P_/SI
      PASS setup shift FF worst slack 0.0 ps at scan_lockup_0_4/D
      PASS hold shift FF worst slack 10.0 ps at g_feed[0].time_now_q[10]$_DFF_P_/SI
      FLAT TIMING PASS

  The worst setup in shift mode is 0.0 ps where the slice lockup latches
  borrow time;
* drop maps: drawn for both rails of both workloads at both levels
  (``runs/ir/``).

Release runs
------------

``signoff run signoff/trc_top.toml --release -j 4 --out build/release/trc_top``
and the same for ``signoff/trc_top_shift.toml``, side by side on this build
once its recorded runs had ended, with ``signoff/pending`` empty::

    SIGNOFF PASS trc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS trc_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With the slice's release runs (trc_slice-14), every level passes
``signoff run --release`` in both configurations: this build is release 1.0.
