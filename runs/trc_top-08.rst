trc_top-08: sign-off of trc_top-07, recorded
============================================

State: the layout of trc_top-07 on trc_slice-09, judged by ``signoff run
signoff/trc_top.toml -j 8 --record`` after trc_slice-10 had passed. A first
run of the same layout ended SIGNOFF FAIL only on the pending rows of drc,
routing, lvs, parasitics and clocks, under which nothing failed any more;
they were removed, and this run repeated it::

    SIGNOFF OPEN trc_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===========================================
Figure                                 trc_top-08
=====================================  ===========================================
Setup WNS, functional, SS              +59.2 ps
Hold WNS, functional                   +4.2 ps (SS), -0.1 ps (FF, one scan path)
Hold WNS, shift mode                   -179.1 ps (SS), -90.9 ps (FF, 14 endpoints)
Clock slew at TT                       43.2 ps
Drop, functional, VDD / VSS            1.359 / 1.824% (2.0)
Drop, shift, VDD / VSS                 0.268 / 0.353% (shift variant)
Power, functional workload, TT         139.1 mW, slices included
Cell area, placed cells                2,053.6 um2, 14,281
Router violations, DRC markers         0, 0
Lines, branches, mutants               100%, 100%, 27 of 30
All levels' cells                      100,091
=====================================  ===========================================

The open items
--------------

Shift-mode hold fails on the scan path from ``u_port_reset_sync.meta_q``
into ``u_record_fifo.g_slot[0].slot_q[0]``, where a chain crosses from the
register-port tree to the core tree. The shift-mode step had timed it as met,
but after routing the phase 0 clock reaches the register-port mux over an
unbuffered net of 64.7 fF, whose 1.011 ns of slew at SS (the electrical item)
delays the port tree. Both come from the merge of the phase gate's clones,
which leaves the merged net without buffers now that the slice muxes stand
at their slices. The next step is a buffer at each mux's shift input after
the merge, before the shift-mode step balances the trees. The functional
hold miss of 0.1 ps is on a scan path of the root detector at FF.

Own scripts on this layout: scan shift passed through all 40 chains with the
slices on their own phases and every functional input driven at random; the
four-state run on the final netlists passed; the target check passed
(hold buffers 7.68%, SLVT 12.0%, channels 5.184 um). Flat timing failed:
functional setup -2.1 ps at SS into a scan input of slice 3 behind its
shift-mode delay, functional hold -13.1 ps at FF on a ``time_now`` input of
slice 3, and the shift-mode hold above. Its parasitic annotation was
complete.
