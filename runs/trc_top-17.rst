trc_top-17: the top from an empty build with the input slew limit, SIGNOFF FAIL on clocks
==========================================================================================

State: ``make signoff NUM_CORES=7 RECORD=1`` on commit f2e2918 with an empty
build/ folder. The slice (trc_slice-13) and the top were built from
synthesis; commit b0f3419, which changed only the ECO script and one ECO
variable of the top, landed before the top's ECO stage began. The make was
stopped during the top's first ECO round, when the ECO's first session read
-27.9 ps of setup at SS, and started again at commit 1c19bed (setup repair in
the ECO); every stage up to the top's routing kept its content digest, so the
second make began at the top's ECO. It stopped in the top's hand-off
readback (below), and after commit 1ee86b5 the rest of the ``signoff``
recipe (the top's views, the hand-off, both top sign-off runs with
``--record``, the project's scripts) was run by its own make targets.

What changed
------------

* The slice's views hold each data input to 40 ps of slew (specification,
  section Boundary input slew).
* The top's flow constraints raise the setup uncertainty at the slices'
  clock pins from 30 to 55 ps (hold stays 8 ps).
* The ECO puts a repeater beside each slice data input over 34 ps after its
  slew repair, and repairs setup to 5 ps over the flow's constraints.
* The hand-off readback accepts a cell output whose net has no load.

The tree step met setup under the larger uncertainty ("No setup violations
found" before its hold repair of 1,237 buffers); global routing repaired two
setup endpoints and 22 hold endpoints.

The ECO
-------

First round::

    eco: before, slow corner: setup -27.9 ps, hold 14.8 ps, 0 hold endpoints under 10 ps, 7 slew and capacitance violations (3 held constant)
    eco: before, fast corner: setup 285.6 ps, hold -0.1 ps, 33 hold endpoints under 10 ps, 2 slew and capacitance violations (1 held constant)
    eco: 116 port registers on clk, mean clock arrival of its registers 417.9 ps at SS, moved up beyond 40.0 ps
    eco: 48 port registers moved up their clock branch        (46 export registers, 40 to 42 ps late, and 2 record-FIFO slot registers)
    eco: u_slice_0/cfg_wdata[8] at 35.7 ps, on a repeater at 39.8 128.7
    eco: u_slice_3/time_now[2] at 34.3 ps, on a repeater at 258.3 128.4
    eco: setup repair from 24.0 ps to 24.0 ps
    eco: 36 hold buffers, 313 shift-mode delay cells
    eco: after, slow corner: setup 19.7 ps, hold 27.9 ps, ...
    eco: after, fast corner: setup 275.3 ps, hold 5.4 ps, 4 hold endpoints under 10 ps, ...

The -27.9 ps path (``u_register_core.command_address_q[11]`` to
``core_read_data[5]``, its launch clocked 39 ps after its capture) was gone
once the port registers had moved, so the new setup repair found nothing
under its margin. The second round moved 18 more port registers and added 1
hold buffer and 4 shift-mode delay cells: setup +19.6 ps at SS and hold +8.6
ps at FF in the flow's own timing; no net was open after either reroute.

The moves emptied the leaf buffer ``clkbuf_3_0_0_u_export.data_clk``, whose
output net then had no load and no wire, and the hand-off's SPEF readback
stopped on it ("unannotated driver"). The readback now lists such outputs
(one here) beside the unread inputs and the tree's dummy loads; the buffer
stays in the layout and switches with no load.

Results
-------

::

    SIGNOFF FAIL trc_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL trc_top-shift (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check failed on two items in each configuration::

    fail port_skew/func/SS/clk: 0.060479 ns (at most 0.05), u_root_detector.root_flag[2]$_SDFF_PN0_/CLK at 0.3782, mean 0.4387; 25 of 118 port registers over
    fail slew/func/TT: 72.609 ps (at most 60), u_export.exp_data[52]$_DFF_P_/CLK; 41 of 2578 pins over

The clock slew comes from the ECO's port-register moves: 46 export registers
moved onto the export tree's root net, whose slew then broke the clock slew
limit at TT. The port skew is a root-flag register clocked 60.5 ps before the mean
arrival of the core clock, 438.7 ps at SS at sign-off (trc_top-16: 439.3 ps,
its worst port register 37.4 ps late). In this build's tree the root-flag
registers come early, and the ECO moves only registers clocked late. Its
first round read the mean 21 ps low, at 417.9 ps, on the routed database,
against 438.8 ps in its second round; a trial ECO on a copy of this build,
with the move threshold at 4.6% of the period, moved only the two slot
registers and read 439.2 ps in its second round as well, so the low first
reading comes from the routed database as the flow leaves it, not from the
moves, and its cause has not been found.
Every other check passed: setup +19.6 ps at SS (the register core's
``command_address_q[11]`` to ``core_read_data[5]``), +240.3 at TT, +302.0 at
FF; hold +27.5 ps at SS, +16.8 at TT, +8.6 at FF; shift-mode hold +17.1 ps
at SS and +8.6 at FF; worst slew 316 ps at SS on ``place3552/A`` (at most
320); power 139.4 mW; drop 1.362% (VDD) and 1.827% (VSS); DRC and LVS clean;
mutants 27 of 30 and 19 of 20.

What is left: moving port registers only beyond 4.6% of the period after
the mean keeps the export registers (under the specification's 50 ps) off
the root net; the early root-flag registers need delay in their clock branch (a
buffer before each early port register's clock pin, the converse of the
move), which was not built in this session.

Own scripts on this build
-------------------------

* scan shift: every chain of both levels passes on the final netlists with
  the stagger active (``SCAN SHIFT PASS`` at both levels);
* four-state: pass on the RTL and on the final netlists;
* targets: pass at both levels (top: 1,618 hold buffers, 112.9 of 2,040.7
  um2 of cells, 5.53%; slice: 5.93%);
* flat timing: **pass**, with complete parasitics::

      PASS setup func SS worst slack 19.6 ps at u_register_core.core_read_data[5]$_SDFF_PN0_/D
      PASS hold func SS worst slack 27.5 ps at u_register_core.g_slice[2].address_q[0]$_DFF_P_/SI
      PASS setup func FF worst slack 288.2 ps at u_slice_2/occupancy_c0[18]$_SDFF_PN0_/D
      PASS hold func FF worst slack 8.6 ps at u_time_base.time_high[0]$_SDFF_PN0_/SI
      PASS setup shift SS worst slack 0.0 ps at scan_lockup_0_4/D
      PASS hold shift SS worst slack 17.1 ps at u_register_core.g_slice[2].address_q[0]$_DFF_P_/SI
      PASS setup shift FF worst slack 0.0 ps at scan_lockup_0_4/D
      PASS hold shift FF worst slack 8.6 ps at u_time_base.time_high[0]$_SDFF_PN0_/SI
      FLAT TIMING PASS

  The worst functional setup across both levels is now the top's own
  register-core path, at the figure that the top's sign-off reads; the
  rec_ready path into slice 0 that missed by 28.0 ps in trc_top-16 no longer
  leads. The worst setup in shift mode is 0.0 ps where the slice lockup
  latches borrow time;
* drop maps: drawn for both rails of both workloads at both levels
  (``runs/ir/``): top 1.362% (VDD) and 1.827% (VSS) functional, 0.268% and
  0.352% in shift mode.
