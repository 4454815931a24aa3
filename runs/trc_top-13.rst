trc_top-13: the ECO again on trc_top-12's routed database, recorded sign-off
=============================================================================

State: the routed database of trc_top-12 (stages of commit 4ba4866), the
routed ECO of commit 2b9f9d5 and the finish. Judged by ``signoff run
signoff/trc_top.toml -j 7 --record`` and the shift variant in the same way,
side by side. The top is not signed off: 28 checks pass and slack fails by
13.0 ps.

Changes against trc_top-12
--------------------------

The ECO's shift sessions read the sequential libraries without the clock
gates' enable condition, so the registers behind gates are timed in shift
mode; the database is written before the extraction that looks for open
nets, and the nets found open are routed again in a step of their own::

    eco: 106 shift-mode hold endpoints under 10 ps at slow: {csr_ack -72.385651} {{csr_rdata[15]} -70.390640} ...
    eco: 100 shift-mode hold endpoints under 10 ps at fast: {{csr_rdata[15]} -38.955837} ...
    eco: 2 port registers moved up their clock branch
    eco: 14 hold buffers
    eco: 418 shift-mode delay cells
    eco: 1 nets open after routing, left to the reroute step: net3868
    eco: after, slow corner: setup 46.1 ps, hold 30.3 ps, 0 hold endpoints under 10 ps
    eco: after, fast corner: setup 286.1 ps, hold 8.1 ps, 5 hold endpoints under 10 ps
    eco: 1 nets open after the fix step routed again, none open now: net3868

Results
-------

Both runs ended::

    SIGNOFF FAIL trc_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL trc_top-shift (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ==============  ==============
Figure                                  trc_top-12      trc_top-13
======================================  ==============  ==============
Setup WNS, functional, SS               +53.6 ps        +46.1 ps
Hold WNS, functional, SS / TT / FF      +30.6 / +16.8   +30.3 / +16.8
                                        / +8.6 ps       / +8.0 ps
Hold WNS, shift mode, SS / TT / FF      -61.2 / -35.4   -13.0 / -1.7
                                        / -24.9 ps      / -0.7 ps
Output hold, shift mode, SS             -37.9 ps        +93.0 ps
Port skew, clk, SS / TT / FF            45.6 ps         44.7 / 39.4 /
                                                        36.3 ps
Clock slew at TT                        36.7 ps         37.5 ps
Worst slew, SS (limit 320 ps)           307 ps          310 ps, a
                                                        test_mode buffer
Routing, DRC, LVS                       about 14,000    pass
                                        markers
Hold buffers, share of cell area        not counted     6.53% (5.31%
                                                        functional, 1.22%
                                                        shift)
======================================  ==============  ==============

The three misses run from ``u_register_port.write_data[9]`` into
``u_register_core.write_data[9]`` and two more copies of that bit, on
``shift_clk0``: the register port's flop is clocked at 0.526 ns at SS, the
core's copies later. The ECO had delayed the other bits to its 10 ps margin by
its estimate of 15 ps a delay cell, and had not listed bit 9 at all, so its
shift session read this path at least 23 ps better than sign-off did after
the reroute. The next step delays shift-mode misses to 30 ps.

DRC, LVS, routing, parasitics, clocks, electrical, equivalence with the
synthesised netlist and with the RTL, crossings, gate-level simulation,
mutants (27 of 30), power (139.4 mW functional, 28.1 mW shift at TT) and the
static drop (1.362% VDD, 1.829% VSS functional) pass.
