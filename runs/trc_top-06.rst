trc_top-06: the top on the routed slice, judged without the function checks
==========================================================================

State: the top rebuilt from synthesis on the views of trc_slice-09 (propagated
clocks, mean latency 179.4 ps at SS and 104.3 ps at FF), with the core clock's
delay buffers removed and each slice branch balanced by hand at SS, the bump
pads drawn as pins on the M9 straps, and the shift-mode hold step for the
slice scan inputs. ``signoff run signoff/trc_top.toml --only`` ran the layout
and timing checks (``build/signoff/trc_top_a``), and the flat timing script
ran on its netlists and extraction. Power and drop were judged in a separate
run on the same layout.

The tree builder's 63 delay buffers on the core clock were removed, and each
slice branch then took four or five BUFx4 to meet the top's mean at SS::

    clock: u_slice_1 delayed by 5 buffers, registers at 476.1 against 478.0 for the top

Hold repair after the tree found 667 endpoints and inserted 1,564 buffers,
against 4,042 in trc_top-05. The shift-mode step added 459. DRC passed: the
34 M9.W.5 markers of trc_top-03 are gone with the 16 um pads. LVS passed and
no net was open. Hold buffers came to 7.89% of the cell area (own script,
once it also counted the shift-mode step's buffers).

What still failed
-----------------

=============================  =================================================================
Check                          Finding and cause
=============================  =================================================================
electrical                     select pins of the clock muxes at up to 574 ps: ``test_mode``
                               reaches six muxes across the die unbuffered, since case
                               analysis keeps every repair off it
slack, output setup in shift   -70.9 ps at ``csr_rdata``: a clone of the phase 0 gate, which
                               the tree builder made, carried ``test_clk`` to the register
                               port; the step that merges such clones had been lost from
                               ``post_cts.tcl``
slack, hold in shift           -88.7 ps, 87 endpoints at SS: core to register-port paths and
                               the register port's inputs, because in shift mode both trees
                               start at the phase 0 gate and the port tree, balanced from
                               ``reg_clk``, came about 45 ps late; three scan paths and three
                               phase-gate enables among them
slack, hold at FF              -14.9 ps on 65 inputs of record bank 1: its clock buffer read
                               95 ps at FF after routing
clocks                         193.4 ps of clock slew at TT on ``u_export.second_valid_q``,
                               a register on an upper tree net 140 um from its driver
routing                        one short on M6 between a top wire of ``rec_data[5]`` and the
                               obstruction at slice 3's east edge
constrained                    496 header and VC inputs timed for setup in shift mode with
                               their hold cut, which the check does not accept
ir (separate run)              2.151% on VSS against 2.0%, at slice 0, with each slice at its
                               own run's 32.13 mW
=============================  =================================================================

Flat timing on these netlists failed at FF hold by -18.0 ps (a register-bus
input of slice 3) and at SS setup by -14.0 ps (a slice scan input behind the
shift-mode delay). Measured flat at FF, the slices' registers came 12 to 45 ps
after the top's mean of 279.1 ps, although they met it at SS.

Fixes that followed (trc_top-07): a buffer of ``test_mode`` beside each mux;
the clone merge restored; the shift-mode step balances the register-port tree
in shift mode and also repairs hold on scan inputs, phase-gate enables and
register-port flops, with HB4 delay cells for the long delays; 30 ps more hold
uncertainty at the SRAM clock pins during repair; a buffer for every clock pin
more than 40 um from its driver; the slices balanced at FF; the headers and VC
status asynchronous in shift mode, bounded to one shift period; scan ports in
the functional mode at a tenth of the period; and M8 straps at 6 um in place
of 10 um, with 15 M9 straps a column.
