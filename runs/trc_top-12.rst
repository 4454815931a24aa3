trc_top-12: test_mode bypass and distribution, one corner a shift session, recorded sign-off
============================================================================================

State: commit 4ba4866 for the stages from the floorplan to routing, rebuilt on
the views of trc_slice-11, then the routed ECO of commit 2cdb374 and the
finish. Judged by ``signoff run signoff/trc_top.toml -j 7 --record`` and the
shift variant ``signoff/trc_top_shift.toml`` in the same way, both run side by
side. The top is not signed off; trc_top-13 repairs this routed database
again.

Changes against trc_top-11
--------------------------

* Each slice scan input has a bypass of its lockup latch: an ``AO22`` passes
  the port in the functional mode and the latch output in the test modes, with
  one ``test_mode`` inverter per slice (``flow/trc_top/scan.tcl``).
* ``test_mode`` reaches its 44 loads through four column buffers, a west and
  an east branch buffer and one at the port (``flow/trc_top/post_cts.tcl``).
* The top's blockages beside the slices' cores reach 0.2 um past the outline
  on M5 and M6 (``flow/trc_top/route.tcl``).
* The tree step's shift-mode sessions and the ECO's shift sessions load one
  corner each; the tree step's hold session runs at SS, then at FF.
* The ECO moves a port register whose clock comes over 4% of the period after
  its clock's mean at SS one level up its branch, and routes once more the
  nets that extraction finds open.

The tree step's shift balance and hold::

    shift balance: core registers at 444.5 ps in shift mode at FF, 1 buffers before its mux
    shift balance: port registers at 441.4 ps in shift mode at FF, 0 buffers before its mux
    shift balance: slice_0 registers at 448.0 ps in shift mode at FF, 5 buffers before its mux
    shift hold: 23 cells inserted at slow
    shift hold: 51 cells inserted at fast

The ECO::

    eco: before, slow corner: setup 57.6 ps, hold 1.3 ps, 1 hold endpoints under 10 ps
    eco: before, fast corner: setup 288.2 ps, hold 1.8 ps, 21 hold endpoints under 10 ps
    eco: u_record_fifo.g_slot\[1\].slot_q\[8\]$_DFF_P_ 52.8 ps after the mean, moved from clkbuf_4_0__f_u_record_fifo.g_slot\[1\].slot_clk to clknet_3_0_0_u_record_fifo.g_slot\[1\].slot_clk
    eco: u_record_fifo.g_slot\[1\].slot_q\[89\]$_DFF_P_ 49.2 ps after the mean, moved from clkbuf_4_14__f_u_record_fifo.g_slot\[1\].slot_clk to clknet_3_7_0_u_record_fifo.g_slot\[1\].slot_clk
    eco: 1 nets open after routing, routed again: net3868
    eco: after, slow corner: setup 53.6 ps, hold 30.6 ps, 0 hold endpoints under 10 ps
    eco: after, fast corner: setup 289.7 ps, hold 8.6 ps, 1 hold endpoints under 10 ps

Results
-------

Both runs ended::

    SIGNOFF FAIL trc_top (not signed off): 20 passed; failed: equiv, rtl, drc, parasitics, clocks, electrical; open: routing, lvs, slack; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL trc_top-shift (not signed off): 25 passed; failed: routing, drc, lvs, slack; not applicable: frozen, antenna, rebuilt, faults, record

equiv, rtl, parasitics, clocks and electrical failed only on their pending
rows of trc_top-11, which had nothing left to cover: every item under them
passed, and the rows are removed. In detail:

======================================  ==============  ==============
Figure                                  trc_top-11      trc_top-12
======================================  ==============  ==============
equiv and rtl, slice macro inputs       32 of 1341      1341 of 1341
                                        differ          proved equal
test_mode slew at SS, worst pin         0.437 ns        0.307 ns
Port skew at SS, clk                    52.5 ps         45.6 ps
Open nets                               1 (net3607)     0 in the
                                                        extraction
M6 short at slice 3's east edge         1               0
Setup WNS, functional, SS               +102.6 ps       +53.6 ps
Hold WNS, functional, SS / FF           +24.2 / +9.8    +30.6 / +8.6
Hold WNS, shift mode, SS / FF           -16.4 /         -61.2 /
                                        -24.5 ps        -24.9 ps
Output hold, shift mode, SS             passes          -37.9 ps
======================================  ==============  ==============

The new misses are two:

* Routing and DRC found about 14,000 minimum-area, corner-spacing and via
  enclosure markers on M2 to M6 in the region x 260 to 340 um, y 130 to 139
  um, and a wire of the database missing from the GDS there. The ECO
  extracted the design to look for open nets before writing the database,
  and extraction drops the router's patches from the database in memory, as
  the ECO's own notes say. The fix: the database is written first, the nets
  that extraction then finds open go to a reroute step of their own.
* Shift-mode hold failed at every corner on 62 endpoints from the register
  port's flops into the core's copies (``u_register_core.write_data``,
  ``command_address_q``, ``g_slice[*].write_data_q``) and on the 32
  ``csr_rdata`` outputs and ``csr_ack``. Neither the tree step nor the ECO
  saw them: OpenSTA passes no rising edge through an ICG whose SE is held at
  1, which shift mode does to every gate, so every register behind a gate is
  untimed in their sessions, while sign-off times them. The ECO's shift
  sessions now read copies of the sequential libraries without that
  condition, as the flat timing script does. The tree step's balance of the
  register-port tree against the core tree has the same blind spot: it
  counted only the core tree's ungated registers, and at SS the gated ones
  come about 100 ps after the register port's flops. That step is left as it
  is for this build (a change would rebuild from the tree), and the ECO
  delays the misses.

The scan shift simulation passed through all 40 chains on the final
netlists, with the 33 lockup latches (the ECO had resized
``scan_lockup_top`` to ``DLLx2``, which the script now accepts) and the
bypasses. The four-state run passed on the RTL and on the final netlists.
Power 139.4 mW functional and 28.1 mW shift at TT; the static drop of the
top's grid 1.362% (VDD) and 1.829% (VSS) functional, 0.268% and 0.353% shift.
