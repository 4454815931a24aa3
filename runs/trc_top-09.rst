trc_top-09: lockup latches and the shift-phase distribution, first build
========================================================================

State: commit 1b127c6, the top rebuilt from synthesis on the views of
trc_slice-11, with lockup latches in the scan chains, the shift phases
distributed before the tree, and the shift-mode step split into a balancing
session and a hold session. It reached GDS and was judged by ``signoff run
signoff/trc_top.toml -j 8``, which was stopped after 25 of its groups once
the failures below had shown that the layout had to be rebuilt.

What the build gained
---------------------

The phase gates stood where the scripts put them, the tree builder cloned no
gate, and no merge was needed. The shift-mode step balanced the three phase 0
trees at FF and then repaired 19 hold paths, against 220 cells in
trc_top-07::

    shift balance: core registers at 482.2 ps in shift mode at FF, 5 buffers before its mux
    shift balance: port registers at 492.1 ps in shift mode at FF, 6 buffers before its mux
    shift balance: slice_0 registers at 490.1 ps in shift mode at FF, 0 buffers before its mux
    shift hold: 19 cells inserted

The slew and capacitance of the phase 0 distribution passed at every corner
(64.7 fF and 1.011 ns at the mux inputs in trc_top-08), and shift-mode hold
at SS was -9.7 ps, against -179.1 ps.

What failed
-----------

The crossing check rejected chain 7, whose scan output is timed on ``clk`` in
the functional mode but left from a register-port flop::

    fail qualified/u_register_port.address: scan_top_out[7] takes u_register_port.write_data with no select, enable or clock gate that follows from a listed synchroniser out of reg_clk

Equivalence with the synthesized netlist and with the RTL failed on the 32
slice scan inputs, which passed latches clocked by the slice's clock in the
functional mode::

    fail macros: 32 of 1341 macro inputs differ from the synthesised netlist: u_slice_3/scan_in[0], ...

The same latches were held to the port skew limit and were clocked 107 ps
before the top's mean at SS::

    fail port_skew/func/SS/clk: 0.10725 ns (at most 0.05), scan_lockup_0_4/CLK at 0.363, mean 0.4703

The tree builder had moved the register-port mux 190 um east, to its
register port, and left its select inverter behind::

    fail slew/func/SS: 4 pins over; worst u_port_clock_mux.u_clock_select/A2 0.6608 ns (at most 0.32)

Hold missed by up to 15.4 ps at FF on 2 functional and 3 shift-mode
endpoints, and by 22 to 24 ps on slice 0's scan outputs in shift mode, and
the router left one short on M6 at slice 3's east edge.

Fixes that followed (trc_top-11)
--------------------------------

The register port's flops open chain 7, and the lockup latch follows them on
the last one's clock, so the chain's scan output leaves a core flop. The
slice latches hang on their phase gate, so that they are transparent in the
functional mode, where the gates stay closed, and are no registers of
``clk``. Each mux's select inverter, ``test_mode`` buffer and shift-input
buffer are moved to the mux after the tree. The remaining hold misses are
left to the routed ECO stage.

=====================================  ============  ============
Figure                                 trc_top-08    trc_top-09
=====================================  ============  ============
Hold WNS, shift mode, SS               -179.1 ps     -9.7 ps
Hold WNS, functional, FF               -0.1 ps       -15.4 ps
Phase 0 gate load, worst mux slew      64.7 fF,      passes,
                                       1.011 ns      0.66 ns at
                                                     the port mux
                                                     select
Shift-mode hold cells                  220           19
Hold buffers, share of cell area       7.68%         8.00%
=====================================  ============  ============

The hold buffers' share is at the limit: 2,233 were placed for the
functional mode and 30 for shift mode. About 80 of the functional ones sit
in front of FIFO slot registers, whose clock gate the tree reaches over a
long wire with two repair buffers on it (128 ps at SS). Not run: drc,
mutants and the project's own scripts, since the layout was superseded.
