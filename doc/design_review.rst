Design Review
=============

The architecture was reviewed against the statement of work by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the boundaries and corners, the clock and power plans, and
the design's own hazards. Each case below failed on the plan as it then
stood, and the fix is part of the Nonthra-TRC Specification and Interface.
Cases A to C come from later changes to the architecture, reviewed the same
way, and cases D to F from details that the interface fixes to the cycle.
Cases P1 to P8 come from the review of release 1.1, which adds
``EXPORT_PEAK`` to the released top as a functional ECO. Cases D1 to D7 come
from the review of release 2.0, the tape-out base, which puts
``EXPORT_PEAK`` into the source and adds the revision bits, the spare cells,
the slice's reset registers and the register core's reset window. Cases E1
to E5 come from the review of the plan of release 2.1, which changes the top
in metal alone so that a served ``LOG_STATUS`` read clears the log wrap flag
and ``ID`` reads 0x54524321. Where the cover is named as the release 2.0
run, it is the release run of runs trc_slice-19 and trc_top-24 (commit
5954e2b), in which every configuration gave SIGNOFF PASS and every own script
passed on the final databases, the four-state script after its expected
``ID`` was corrected (commit 37a9442; see the release record in ``runs/``).

Tests are runs of the top-level testbench (``+test=NAME``). Physical cases
are covered by runs of the flow and of ``signoff``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A word idle for a whole epoch is stale in the next. Its first write
       set ``touched`` but not ``stale``, so every later read counted from
       zero and the estimate stuck at 1. A lane of an older flow whose epoch
       bit matched again survived the whole-word write. The SRAM is
       arbitrary after power-up.
     - serious
     - A current-epoch write clears ``stale`` as it sets ``touched``. Each
       lane is written as it reads. Forwarded words are judged by their
       epoch bits alone. Reset sets every ``stale`` and clears every
       ``touched``.
     - sketch (stale word hit back to back and more than three cycles
       apart, shared word across a stale roll, first epoch)
   * - R2
     - A core reset during a read cleared the core's acknowledge after the
       register port had sampled it. ``csr_ack`` rose with zero data, fell
       while ``csr_req`` was high, and the request was served twice.
     - serious
     - The core takes no new request in reset, and its acknowledge and read
       data clear only when the synchronized request is low.
     - resets and register (core reset in each cycle of a transfer, stability
       assertion)
   * - R3
     - The Johnson counter had no reset. Its phase was unknown to the
       tester, and in four-state simulation no shift clock toggled.
     - serious
     - The two counter flops (``DFFASRHQNx1``) clear asynchronously while
       ``test_mode`` is low. They are the one exception to every flop being
       scannable.
     - shift, four-state simulation, scan shift simulation on the final
       netlist
   * - R4
     - With a root count of 32 or less, 32 pairs can change faster than the
       log writes. Pending flags were overwritten, and a log read that
       waited for an idle cycle never completed.
     - serious
     - ``ROOT_COUNT`` reads back no lower than 64, pending pairs are served
       round-robin, and a log read takes the SRAM in the cycle after it
       arrives.
     - roots (32 pairs at the floor with a log read waiting)
   * - R5
     - The top's IR share of 1.8% assumed half the area per bump that the
       bump pattern gives, which puts the top near 2.4%.
     - serious
     - The split at the workload's power is 2.0% for the top and 0.4% for
       the slice. The M8 and M9 straps and the pad are sized for the top's
       share.
     - ``signoff`` ir at both levels on the functional workload
       (trc_slice-10, trc_top-08) and on the shift workload (shift
       variants), all within their shares; maps in ``runs/ir``
   * - R6
     - An epoch of 2 cycles brought the same epoch bit back before an
       in-flight flit wrote, so a stale count was kept.
     - minor
     - ``EPOCH_LENGTH`` reads back no lower than 16.
     - sketch (epoch length written as 2), register (read-back)
   * - R7
     - A core reset withdrew ``exp_valid`` between the two beats of a record,
       and the collector joined the next record's beats to the cut one.
       Holding the beat through reset was rejected, because a port must be
       idle while its logic is in reset.
     - minor
     - Records are exactly two beats, and the collector drops a first beat
       followed by another first beat.
     - resets and export (core reset in mid-record, framing checked)
   * - R8
     - A registered ``exp_ready`` sent a beat twice.
     - minor
     - ``exp_ready`` drives the output registers' load enable directly.
     - export (random ``exp_ready``)
   * - R9
     - Reads of items wider than 32 bits could tear between words.
     - minor
     - Reading the first word copies the whole item into a holding
       register.
     - heavy (entry replaced between the words of a read), roots (log
       reads)
   * - R10
     - The log entry held VC occupancy, which never reaches the top, and
       ``rec_ready`` was listed as a slice output.
     - minor
     - The log entry has no occupancy, and ``rec_ready`` is a slice input.
     - Nonthra-TRC Interface (Event log entry, Slice ports)
   * - R11
     - Taking one slice link at a time, with a turnaround cycle, gave 0.2
       records per cycle against 0.25 offered, so slices dropped records
       with the FIFO empty.
     - minor
     - Each link has its own holding register, and only the FIFO write is
       arbitrated.
     - workload (every port sampling at N = 16, no drops)
   * - R12
     - With an outline off the bump grid, one IR run covers only one copy of
       the tile.
     - minor
     - The outline is on the bump grid, and the integration notes require
       the tiles on it (see case A).
     - CI floorplan check, Nonthra-TRC Integration Notes
   * - R13
     - The kit's regfile model has one port, and the fakeram models OR a
       write into the array.
     - minor
     - Each SRAM has its own behavioural model that matches the LEF pins and
       replaces the word on a write.
     - ``signoff`` macro and gate-level simulation checks
   * - A
     - With VDD and VSS bumps in a checkerboard and a tile height of three
       pitches, a tile placed one row up lands its VDD pads on VSS bumps.
     - serious
     - Each bump column carries one rail, with M9 straps to match, and the
       tile width and the x offset between copies are multiples of 100 um.
       The die is 400 x 150 um.
     - CI floorplan check, the top's grid and drop runs (trc_top-08)
   * - B
     - Writes at or just after an epoch roll left wrong sketch flags. A
       flow's second flit four cycles behind its first read a stale word as
       zero and undercounted, and a write at the roll edge was undecided.
     - serious
     - An old-epoch write at or after the roll edge clears ``stale`` and does
       not set ``touched``, with priority over the roll's update of
       ``stale``. With this design's timing the slice's flags roll after the
       writes of every flit that carries the old epoch and could still read
       the word, so the undercount cannot occur; the rule stands for writes
       that land after the roll and that no old-epoch read follows, and its
       priority at the roll edge cannot be seen at the ports.
     - sketch (flit pairs four cycles apart at every offset around the roll,
       then the word idle for an epoch and hit behind a crowd)
   * - C
     - Entering shift mode gave slices 2 and 3 an extra clock edge. With the
       counter cleared, ``shift_clk2`` and ``shift_clk3`` rested high, and
       the clock multiplexers switched from a low ``clk`` to a high shift
       clock.
     - serious
     - Each shift clock is a ``test_clk`` pulse through a clock gate enabled
       by its counter state, so all four rest low. ``clk``, ``reg_clk`` and
       ``test_clk`` are stopped low whenever ``test_mode`` changes.
     - shift (shift-clock phases, entry into shift mode), scan shift
       simulation
   * - D
     - Power-up with both resets from a random state. If ``rst_n`` ended
       first, the core could accept the register port's power-up request
       and write an arbitrary register.
     - serious
     - ``rst_n`` rises no earlier than ``reg_rst_n`` when both are asserted.
     - resets (both together, first access after each); the random start
       state comes from the gate-level simulation's random starts, which
       passed in ``signoff`` gatesim (trc_slice-10, trc_top-08)
   * - E
     - The four shift-clock gates with their test enable on ``scan_en``, like
       every other gate, pass every ``test_clk`` pulse in shift mode, and
       the stagger is lost.
     - serious
     - The shift-clock gates have their test enable tied low.
     - scan shift simulation through every chain on the netlist, with the
       stagger active (the shift run keeps ``scan_en`` low, so it cannot
       see this case)
   * - F
     - With ``exp_ready`` as the only load enable, ``exp_valid`` cannot rise
       while ``exp_ready`` is low, and a collector that waits for
       ``exp_valid`` deadlocks.
     - minor
     - The output registers load when ``exp_ready`` is high or ``exp_valid``
       is low.
     - export (``exp_ready`` held low until ``exp_valid`` rises)
   * - P1
     - The ten new flops join one top chain, which then holds 332 flops
       while the others hold 322 or 323. Spread by the rule of release 1.0,
       2,587 flops would give three chains of 324 and five of 323.
     - minor
     - None. The ECO breaks one chain link only, between two flops of one
       clock leaf. The specification asks the top's chains only to be no
       longer than a slice chain (673 flops), and the chain map gives the
       new length.
     - scan shift simulation through every chain on the ECO's final netlist
   * - P2
     - The released worst setup path (+30.9 ps at SS) ends at
       ``core_read_data[5]``, whose last stages are new cells of the
       resynthesized cone, placed in free sites.
     - serious
     - The ECO's repairs size and buffer its own cells before routing, to
       a setup margin of 70 ps on the placement estimate, which read the new
       paths 32 ps better than the first routed patch. Sign-off times every
       endpoint (+35.7 ps at ``core_read_data[5]``, +26.4 ps worst, in run
       trc_top_export_peak-01).
     - sign-off timing of the ECO configurations
   * - P3
     - The cone proofs compare synthesized netlists, but the routed
       database has scan flops with an inverted output only, and repair and
       hold buffers that synthesis lacks.
     - serious
     - A reused net is taken at the output pin of the released driver,
       whose function the synthesized netlist gives, because the scan flop
       keeps the flop's ``QN`` and a buffer after the pin does not change
       the function. Dead buffers of the old cones are swept with them, and
       hold is repaired after the patch.
     - equivalence of the ECO's netlist with the resynthesized patched RTL
       in sign-off
   * - P4
     - With ``exp_ready`` high, four records written at once give a peak of
       2, which no rule of the interface let a testbench derive.
     - serious
     - The interface gives where records stand between the RAMs and the
       stream, the exact behaviour under a stalled collector, and a bound
       for any cycle.
     - backlog and resets (exact peaks with ``exp_ready`` low, timed reads
       at a rise of the level)
   * - P5
     - A register-port reset cuts off an ``EXPORT_PEAK`` read that the core
       accepted, the master holds ``csr_req``, and the read runs again. The
       first interval's peak is never returned, against the rule that a
       read changes only a holding register.
     - minor
     - The interface names the peak register among what a read changes and
       describes the loss.
     - resets (a read cut off by the register-port reset still starts a new
       interval); the run again with ``csr_req`` held is not tested
   * - P6
     - Release 1.0 and 1.1 both read ``ID`` = 0x54524301 and 0 at 0x0034,
       so software cannot tell them apart after a reset.
     - minor
     - None. The ECO adds only the register that the change names, and the
       integration notes say how the releases differ.
     - no test
   * - P7
     - Ten more sinks on a leaf that carries port registers would use part
       of the 8.4 ps left of the port skew limit.
     - minor
     - The new flops join the leaf of their chain link, which holds the
       timestamp's registers and no port register.
     - sign-off's port skew and clock slew checks of the ECO configurations
   * - P8
     - The first interval after a core reset, a rise of the level at the
       read, two reads without a change, a read in the cycle of the first
       write and the resets after shift mode could each be read two ways.
     - minor
     - The interface states each exactly.
     - backlog, resets, register and shift_load
   * - D1
     - With the register core on the slices' later copy of the core reset, it
       enters reset two edges after the time base and the other top units.
       An ``EPOCH_LENGTH`` write taken in those edges goes to a time base
       already in reset, and a log or timestamp read there returns reset
       data. With the core on the top's reset alone instead, it accepts a
       request at R+3, which a slice still in reset at R+4 drops, so a slice
       write is acknowledged and lost.
     - serious
     - The register core is held in reset from the core reset register's
       assertion until the slices leave reset (edges F+3 to R+4), and takes
       its first request at R+5. With the four-edge access of the register
       core, an access taken in the first case's two edges is cut off by the
       core's own reset before its acknowledge and is carried out again
       after the reset, so of the two cases only the second could be seen at
       the ports.
     - reset_transfers (a core reset at each of 80 ``clk`` offsets into a
       write to ``EPOCH_LENGTH`` and to ``SAMPLE_INTERVAL`` and 16 into one to
       ``ROOT_COUNT``, each done once or not at all, and held reads accepted
       at R+5), resets, and the planted faults
       ``register_core_without_window``, ``window_one_edge_early`` and
       ``register_core_reset_late``, each caught; release 2.0 run
   * - D2
     - One spare flop per group with its clock tied low and off every chain
       leaves 106 flops in the tile (24 in each slice, 10 in the top) that
       no shift reaches, against the rule that every flop is scannable. A
       spare flop that a later metal release takes into the function would
       be an unscanned function flop. The chain check, run before the spares
       are inserted, could not see them.
     - serious
     - Each spare flop has D tied low, is clocked from the nearest ungated
       leaf of its level's tree and is stitched into its level's chains,
       three per slice chain so that the chains stay equal. It carries no
       ``dont_touch``, since the tree builder stops on such a flop. The
       scan, chain balance and four-state checks run after spare insertion.
     - scan shift script through every chain on the final netlists of both
       levels, CI floorplan and scan check on the database with its spares,
       four-state script; release 2.0 run
   * - D3
     - The unused tie cell of each revision bit drives nothing. Synthesis can
       remove it, and tie repair can replace or move the used one, so a later
       revision change would need new base cells or long upper-layer wires.
     - serious
     - Both cells of each pair carry keep in synthesis and ``dont_touch`` in
       the flow, are left out of tie repair and are placed as fixed,
       adjacent pairs before global placement.
     - CI floorplan check (sixteen revision cells, fixed and adjacent in
       pairs), register (``ID`` reads 0x54524320), four-state script;
       release 2.0 run
   * - D4
     - The architecture described the shift clocks as a decode of the Johnson
       counter with 50% duty. Under that decode ``shift_clk2`` and
       ``shift_clk3`` are high in the cleared state, and slices 2 and 3 see
       an extra edge when ``test_mode`` rises.
     - minor
     - None in the design, which is built as in case C. Each shift clock is
       a train of single ``test_clk`` pulses through a clock gate and rests
       low, and every clock is stopped low while ``test_mode`` or
       ``scan_en`` changes. The architecture's text is corrected.
     - Nonthra-TRC Specification, sections Shift clocks and Clock
       multiplexers; shift, and the scan shift script, which passed on the
       final netlists of the release 1.1 run; release 2.0 run
   * - D5
     - A 20 um grid puts about 34 groups in the top's 13,677 um2 of free
       rows, not 10, and 24 groups at 20 um need 9,600 um2, more than the
       slice's whole core of 8,988 um2 with its regfiles.
     - minor
     - The count comes from 1% of each level's own cells after global
       placement (24 groups in a slice, 12 in the top) and the pitch from its
       free row area as sqrt(area / groups), 17.58 um in a slice and
       33.76 um in the top.
     - Nonthra-TRC Specification, section Spare cells; CI floorplan check
       (spare groups counted and spaced); release 2.0 run
   * - D6
     - The architecture said that integration sees changes only inside the
       outline, but after a core reset headers are ignored for one cycle more
       and the register core accepts its first request two edges later.
     - minor
     - The interface gives the new start-up edges (first request and first
       header at R+5, the first header carrying ``time_now`` = 1), and the
       integration notes and the architecture name the ``ID`` and the
       start-up latency as the two changes that integration sees.
     - resets (an access in the first cycle after a core reset), and the
       record and register checks of every run against the reference
       model's start-up timing; release 2.0 run
   * - D7
     - Spare cells and the unused tie of each revision bit carry none of the
       present function, and the requirements say that every cell serves the
       function.
     - minor
     - None. They exist only to carry later changes of the function, which
       a tape-out base must allow in metal alone. Their number is set by
       that need, about 1% of each level's cells, and not by a size, and
       every size figure counts them apart from the function's cells.
     - Nonthra-TRC Specification, section Cells and area; the target
       check's cell counts in the release 2.0 run
   * - E1
     - The change taps released nets (the register core's read decode, the
       event log's write strobe and write index, the core reset) with far
       loads on drivers that keep their 2.0 size. Release 1.1 lost 116 ps at
       SS to one such load on ``root_flag[0]``'s first inverter, and the
       top's worst setup paths have run through the register core (case P2),
       so a tap on its decode can turn one negative. The choice of spares
       helps only the new paths.
     - serious
     - Every changed net is timed at SS and FF in both modes before routing,
       with the changed nets estimated from placement and every other net
       from release 2.0's extraction. A net is tapped directly only where
       every path through it keeps a positive margin, and otherwise through
       the nearest free spare buffer. Each net's slack is listed before and
       after. All five taps were made directly. The new paths into the spare
       flop missed hold at FF by 2.5 ps, since its ungated leaf is about
       80 ps later than the write index's gated leaf, and its D takes the
       group's buffer and XOR2 in series.
     - pre-route timing report
       ``build/trc_top_log_wrap_clear/reports/pre_route_timing.txt``, whose
       stage fails on a negative path; timing of the change's sign-off runs,
       functional and shift (run trc_top_log_wrap_clear-01)
   * - E2
     - The old flag flop stays in place. Registers paired by name pair the
       reference's flag with it, and since it never clears the proof fails.
       With the flag unmatched on both sides, a difference shows only at the
       next read after a wrap, at least about 512 cycles from reset, which no
       bounded proof reaches.
     - serious
     - The reference is the patched RTL's synthesis with the released
       settings, with its flag register renamed to the spare flop, so the
       flag is matched to the spare flop and the old flop stays unmatched. A
       check of its own shows that with ``scan_en`` and ``test_mode`` low the
       old flop reaches only its chain successor's scan input and its own D.
     - equivalence in the change's sign-off against the renamed reference,
       with the planted faults ``old_flag_at_multiplexer``,
       ``spare_d_tied_low``, ``clear_term_lost`` and ``revision_on_tielo``;
       ``make old-flop-check`` on the sign-off netlist, and its fault script
       ``scripts/eco/fault.sh``, in which the check fails on release 2.0's
       netlist and with the successor's scan input cut
   * - E3
     - ``SDFHx1`` has only ``QN``, which drives both the read multiplexer and
       the next flop's scan input. Leaving the old flag's output open floats
       that scan input and breaks a top chain. Cutting only the multiplexer
       branch lightens the net and shortens the scan hold path into the
       successor at FF.
     - serious
     - Only the branch to ``_12198_/B2`` moves to the spare flop's ``QN``.
       The old flop keeps its own next-state gate and its successor's scan
       input, so every chain stays as in release 2.0, and the old flop's
       paths are timed again at SS and FF in both modes before routing.
     - scan shift through every chain on the 2.1 netlist (``make
       scan-shift-log-wrap-clear``); the change's shift sign-off
   * - E4
     - A register-port reset that cuts off a ``LOG_STATUS`` read after the
       core has served it loses the returned flag, and with it a wrap, while
       the plan said that no wrap is lost and that a read changes only the
       holding registers.
     - minor
     - The interface's read rule names the ``EXPORT_PEAK`` and
       ``LOG_STATUS`` reads as the two with side effects, and the interface states the lost value
       beside ``EXPORT_PEAK``'s case.
     - the patched testbench's register-port reset test (a register-port
       reset in each cycle of a ``LOG_STATUS`` read with the flag set);
       Nonthra-TRC Interface, section Log wrap flag
   * - E5
     - The goal on rerouted nets named no figure, so it could not be written
       into the configuration and could never fail.
     - minor
     - The plan lists the changed nets before routing (18, of which 17 are
       routed), and the goal is at most 40 rerouted nets, with the margin for
       neighbours that detailed routing may have to move.
     - the goal ``nets_rerouted`` at most 40 in both configurations of the
       change
