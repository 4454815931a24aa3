trc_slice-06: first full sign-off run
=====================================

State: ``final.odb`` and ``final.gds`` of trc_slice-05, checked by
``signoff run signoff/trc_slice.toml -j 7`` (7 jobs, so that the views could be
written on the eighth thread). The run took 11 min 34 s and ended::

    SIGNOFF FAIL trc_slice (not signed off): 24 passed; failed: ir, clocks, electrical, record

Passed: lock, placement, grid, size, structure, design, macros, equiv,
parasitics, slack, corners, lvs, crossings, exceptions, constrained, sdc,
routing, power, bench, coverage, gatesim, drc, rtl and mutants.

Failures
--------

**clocks**::

    fail port_skew/func/SS/clk: 0.066332 ns (at most 0.05), epoch_c0$_DFF_P_/CLK at 0.3267, mean 0.2604; 4 of 3473 port registers over
    fail slew/func/TT: 177.37 ps (at most 60), epoch_c0$_DFF_P_/CLK; 20 of 5386 pins over

Each regfile's ``wclk`` and ``rclk`` (25 fF each) were hung on the leaf of the
nearest register. Four leaves of ``clk_regs`` then carry 50 fF of macro pins
at the end of a long wire. Their registers see 177 ps of clock slew at TT and
arrive up to 66 ps after the mean, which breaks both limits. The same leaves
clock the regfiles 40 to 75 ps after their registers (trc_slice-04).

**electrical**::

    fail slew/func/FF: 9 pins over; worst u_record_queue.entry_1[127]$_DFF_P_/SE 0.323 ns (at most 0.32)

``net2709`` of the ``scan_en`` tree drives 98 SE pins from a BUFx24. Its far
pins reach 323 ps of slew at FF through the wire alone. The flow's
two-corner session reads 301.8 ps on the same pin, so its repair after global
routing did not see the miss.

**ir**::

    fail drop/VDD: 0.42014 % (at most 0.4), 2.94 mV at clkbuf_4_6__f_clk_regs (46.926, 53.19)

The worst point is one of the overloaded leaf buffers above. The drop is 5%
over the slice's share of 0.4%.

**record**: ``runs/signoff.csv`` has no row for trc_slice. It is written by a
run with ``--record``, which was not made.

============================  ============
Figure (sign-off)             trc_slice-06
============================  ============
setup slack                   +23.7 ps
hold slack                    +2.7 ps
cell area                     4,390.5 um2
power, functional workload    32.1 mW
static drop, VDD              0.420%
wire length                   152,330 um
============================  ============

Notes printed by the run: the DRC deck ran on 36 of the 104 windows, the
regfile is a black box in DRC and LVS, its timing is typical only, and its
power is only what Liberty gives, so power and drop are estimates. Five
mutants survived (listed in the run's report). The hold slack of 2.7 ps leaves
less than the 4 to 6 ps that flat timing at the top is known to lose.
