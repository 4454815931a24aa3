trc_slice-09: regfile clock buffers, denser M5 grid and a slew margin
=====================================================================

State: commit fd9b216, RTL unchanged since trc_slice-05, the slice rebuilt
from synthesis to GDS (``make finish-trc_slice``, 8 threads) and signed off
(``signoff run signoff/trc_slice.toml``, not recorded). It answers the three
pending rows of trc_slice-08.

Causes and fixes
----------------

Each regfile has two clock pins of 25 fF. ``reconnect_macro_clocks`` had hung
them on the leaf of the nearest register, and those leaves reached 177 ps of
slew at TT against 60 ps, and delayed their registers, which made the port
skew of ``epoch_c0`` 66 ps. ``buffer_macro_clocks`` now gives each pin a
BUFx12 of its own, fed from the input of that leaf's buffer, so that the
regfile is clocked at the same depth as the register beside it::

    clock: g_row\[2\].u_row.u_ram.u_macro/rclk beside clkbuf_4_7__f_clk_regs through g_row_2_u_row_u_ram_u_macro_rclk_buffer

The drop had peaked at a clock leaf buffer between two M5 straps, 2.7 um of
M2 rail from either. The core grid's M5 straps now stand at 2.7 um, half the
M6 pitch. The scan enable's slew, 323 ps at FF against 320 ps, came from a
repair that aimed at the limit itself in a session that reads about 7% less
than sign-off. ``SLEW_MARGIN = 10`` makes every repair aim 10% lower.

Results
-------

=================================  ===============  ===============
Figure                             trc_slice-08     trc_slice-09
=================================  ===============  ===============
Setup WNS, SS                      +23.7 ps         +22.9 ps
Hold WNS, FF                       +2.7 ps          +6.0 ps
Clock slew at TT                   177.4 ps         44.6 ps
Port skew, SS                      66.3 ps          44.0 ps
IR drop VDD / VSS                  0.420 / 0.366%   0.289 / 0.329%
Worst slew at FF                   323 ps           268 ps
Cell area                          4,390.5 um2      4,333.0 um2
Placed cells                       29,179           28,333
Hold buffers (own script)          6.63%            5.28%
=================================  ===============  ===============

The sign-off then failed only on the three pending rows under which nothing
failed any more (ir, clocks, electrical), and they were removed. Detailed
routing ended with no violation, and DRC and LVS passed.

Not checked in this run: the shift workload's power and drop.
