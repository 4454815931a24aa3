trc_top-14: two ECO rounds on trc_top-12's routed database, SIGNOFF PASS
========================================================================

State: the routed database of trc_top-12 (stages of commit 4ba4866, on the
views of trc_slice-11), then the routed ECO in two rounds and the finish, with
the flow of commit 7ae81bc. Judged by ``signoff run signoff/trc_top.toml -j 7
--record`` and ``signoff run signoff/trc_top_shift.toml -j 7 --record``, side
by side, and by the project's own scripts on the final netlists. Both
configurations ended SIGNOFF PASS. This is not yet the clean ``make
signoff`` from an empty build/ that closure asks for: the slice is trc_slice-11
as built earlier, and the routed database is trc_top-12's.

How the ECO ran
---------------

The first round ran with ``make finish-trc_top`` at commit 368ae7b. Its fix
step is the same at 7ae81bc, since it moved two registers and so rebuilt the
estimator in both versions. The second round's find steps ran by hand with
the commands of the Makefile's loop; its fix step stopped with EST-0104
(repair_design after the port-register section, where nothing moved), which
commit 7ae81bc cures, and the fix and reroute steps then ran again by hand on
the same lists. A following ``make finish-trc_top`` began the ECO again,
because its script had changed, and was stopped in its first fix step before
it wrote anything; the database of the second round was kept and finished.

First round::

    eco: before, slow corner: setup 57.6 ps, hold 1.3 ps, 1 hold endpoints under 10 ps
    eco: before, fast corner: setup 288.2 ps, hold 1.8 ps, 21 hold endpoints under 10 ps
    eco: 138 shift-mode hold endpoints under 30 ps at slow: {csr_ack -72.385651} ...
    eco: 100 shift-mode hold endpoints under 10 ps at fast: {{csr_rdata[15]} -38.955837} ...
    eco: 2 port registers moved up their clock branch
    eco: 14 hold buffers
    eco: 584 shift-mode delay cells
    eco: after, slow corner: setup 52.2 ps, hold 30.3 ps, 0 hold endpoints under 10 ps
    eco: after, fast corner: setup 289.7 ps, hold 8.0 ps, 2 hold endpoints under 10 ps
    eco: 1 nets open after the fix step routed again, none open now: net3868

Second round, which found the sibling that the first round's cells had sped
up::

    eco: 20 shift-mode hold endpoints under 30 ps at slow: {{u_register_core.write_data[9]$_DFF_P_/D} -15.720092} {{u_register_core.g_slice[3].write_data_q[9]$_DFF_P_/D} -13.127110} ...
    eco: 5 shift-mode hold endpoints under 10 ps at fast: {{u_register_core.write_data[9]$_DFF_P_/D} -1.440792} ...
    eco: 36 cells new, resized or moved, 195 nets to reroute
    eco: 1 hold buffers
    eco: 0 nets open after routing, left to the reroute step:
    eco: after, slow corner: setup 64.8 ps, hold 30.6 ps, 0 hold endpoints under 10 ps
    eco: after, fast corner: setup 287.3 ps, hold 5.6 ps, 1 hold endpoints under 10 ps

Results
-------

Both runs ended::

    SIGNOFF PASS trc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trc_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ==============  ==============
Figure                                  trc_top-13      trc_top-14
======================================  ==============  ==============
Setup WNS, functional, SS / TT / FF     +46.1 / +255.8  +64.8 / +254.9
                                        / +321.2 ps     / +320.9 ps
Hold WNS, functional, SS / TT / FF      +30.3 / +16.8   +30.6 / +16.8
                                        / +8.0 ps       / +5.6 ps
Setup WNS, shift mode                   0.0 ps (latch   0.0 ps (latch
                                        borrows)        borrows)
Hold WNS, shift mode, SS / TT / FF      -13.0 / -1.7    +18.6 / +16.8
                                        / -0.7 ps       / +5.6 ps
Port skew, clk, SS / TT / FF            44.7 / 39.4 /   44.6 / 39.1 /
                                        36.3 ps         35.9 ps
Clock slew at TT                        37.5 ps         41.9 ps
Worst slew at SS (limit 320 ps)         310 ps          309 ps, a
                                                        test_mode buffer
Hold buffers, share of cell area        6.53%           7.06% (5.28%
                                                        functional, 1.78%
                                                        shift)
SLVT share of cells                     12.0%           11.8%
Power at TT, functional / shift         139.4 /         139.4 /
                                        28.1 mW         28.1 mW
Static drop, functional, VDD / VSS      1.362 /         1.362 /
                                        1.829%          1.829%
Static drop, shift, VDD / VSS           0.268 /         0.268 /
                                        0.353%          0.353%
======================================  ==============  ==============

Sign-off's worst setup over both modes reads 0.0 ps because the slice
lockup latches borrow time in shift mode (``scan0_in[0]`` to
``scan_lockup_0_0/D``); the functional mode has +64.8 ps at SS.

The project's own scripts on this build:

* scan shift: all 40 chains pass on the final netlists with the stagger
  active and the 33 lockup latches counted (``SCAN SHIFT PASS``);
* four-state: pass on the RTL and on the final netlists;
* targets: pass (SLVT 11.8%, hold buffers 7.06%, channels 5.184 um);
* flat timing: fails on one item. Functional setup +56.2 ps at SS,
  functional hold +29.9 ps at SS, shift-mode hold +18.6 ps at SS and +5.6 ps
  at FF pass, with complete parasitics; functional hold at FF is -6.6 ps
  from the top's ``u_register_core.g_slice[3].write_data_q[14]`` (clocked at
  211.4 ps) into ``u_slice_3/u_regs.wdata[14]`` (clocked 114.5 ps later,
  behind the slice's register-port gate). The top's sign-off passes this path
  against the slice's view, so the view's hold at that pin is about 7 ps more
  lenient than the flat netlist; it is in ``signoff/pending``.

Flat timing was first run with its parasitics read twice, once before and
once after the constraints, which counted them twice now that the
constraints ask for no clock arrival (slice 3's register port read 87 ps
short of setup). The script now reads them once, after the constraints, and
the figures above are from that run.
