trc_top-16: the clean build's top with the ECO fixes, SIGNOFF PASS
==================================================================

State: the build of trc_top-15 (``make signoff NUM_CORES=7 RECORD=1`` from an
empty build/ at commit 71c5028), then a second ``make signoff NUM_CORES=7
RECORD=1`` at commit 798ce98. That commit changed only the ECO script, so the
second make found every stage before the top's ECO up to date by the content
of its inputs, reran the ECO in two rounds from the routed database, the
finish, the top's views and the hand-off, ran ``signoff run`` on the slice's
and the top's two configurations with ``--record``, and then the project's
own scripts. Both top runs ended SIGNOFF PASS.

That first pass counted each slice at 6.2 mW in the top's functional power
(35.4 mW for the top): with no run named, sign-off takes the newest complete
run on the slice's GDS, and the slice's shift variant had ended last. Commit
c94f94d names the slice's functional run in both top configurations, and
``make -j2 SIGNOFF_JOBS=7 RECORD=1 signoff-trc_top signoff-trc_top_shift``
repeated the two top runs on the same build; the figures below are from that
repeat, and the drop maps were drawn again from it.

The ECO
-------

First round (the fixes of trc_top-15 at work)::

    eco: 116 port registers on clk, mean clock arrival of its registers 431.1 ps at SS, moved up beyond 40.0 ps
    eco: u_record_fifo.g_slot\[1\].slot_q\[8\]$_DFF_P_ 57.8 ps after the mean, moved ...
    eco: u_record_fifo.g_slot\[1\].slot_q\[89\]$_DFF_P_ 54.8 ps after the mean, moved ...
    eco: held net shift_clock_east_net3325: 1 loads on a repeater at 261.3 128.4, halfway to 393.8 132.4
    eco: held net test_mode_column_1_net3335: 4 loads on a repeater at 172.9 65.5, halfway to 172.9 129.4
    eco: held net test_mode_port_net3340: 1 loads on a repeater at 108.4 122.5, halfway to 108.4 3.6
    eco: 50 shift-mode hold endpoints under 30 ps at slow, 26 under 10 ps at fast
    eco: 10 hold buffers, 81 shift-mode delay cells
    eco: after, slow corner: setup 8.8 ps, hold 23.0 ps, 0 hold endpoints under 10 ps, 1 slew and capacitance violations (0 held constant)
    eco: after, fast corner: setup 263.7 ps, hold 8.9 ps, 2 hold endpoints under 10 ps, 1 slew and capacitance violations (0 held constant)

Second round: 2 shift-mode hold endpoints under 10 ps at FF, 2 hold buffers
and 2 shift-mode delay cells; after it, setup 8.8 ps at SS and hold 9.8 ps at
FF in the flow's own timing. No net was open after either reroute. The
shift-mode work is much smaller than trc_top-14's (584 delay cells in its
first round), since the slices now sit where their views say.

Results
-------

Both repeated runs ended::

    SIGNOFF PASS trc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS trc_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================  ==============  ==============
Figure                                  trc_top-14      trc_top-16
======================================  ==============  ==============
Setup WNS, functional, SS / TT / FF     +64.8 / +254.9  +8.8 / +229.9
                                        / +320.9 ps     / +306.6 ps
Hold WNS, functional, SS / TT / FF      +30.6 / +16.8   +25.7 / +17.2
                                        / +5.6 ps       / +9.8 ps
Setup WNS, shift mode                   0.0 ps (latch   0.0 ps (latch
                                        borrows)        borrows)
Hold WNS, shift mode, SS / TT / FF      +18.6 / +16.8   +21.8 / +17.2
                                        / +5.6 ps       / +9.8 ps
Port skew, clk, SS                      44.6 ps         37.4 ps
Clock slew at TT                        41.9 ps         34.0 ps
Worst slew at SS (limit 320 ps)         309 ps          258 ps, a
                                                        test_mode buffer
Hold buffers, share of cell area        7.06%           6.54%
SLVT share of cells                     11.8%           12.0%
Cell area                               2,063.3 um2     2,050.1 um2
Power at TT, functional / shift         139.4 /         139.4 /
                                        28.1 mW         28.1 mW
Static drop, functional, VDD / VSS      1.362 /         1.363 /
                                        1.829%          1.829%
Static drop, shift, VDD / VSS           0.268 /         0.268 /
                                        0.353%          0.353%
Mutants, all / control                  27 of 30 /      27 of 30 /
                                        ``-``           19 of 20
======================================  ==============  ==============

Functional setup at SS fell from +64.8 to +8.8 ps, on a path inside the
top's register core (``command_address_q[11]`` to ``core_read_data[2]``).
DRC and LVS pass; the routing check finds no open and no short.

Own scripts on this build (second make, before the repeat of the top runs,
which changed no layout):

* scan shift: every chain of both levels passes on the final netlists with
  the stagger active and 33 lockup latches (``SCAN SHIFT PASS`` at both
  levels);
* four-state: pass on the RTL and on the final netlists;
* targets: pass at both levels (top: SLVT 12.0% of 14,171 cells, 1,856 hold
  buffers, 134.0 of 2,050.1 um2, 6.54%; channels 5.184 um);
* flat timing: **fails one item**. Functional hold, the miss of trc_top-14,
  now passes (+25.7 ps at SS, +9.8 ps at FF), as does shift-mode hold (+21.8 ps
  at SS, +9.8 ps at FF), with complete parasitics. Functional setup at SS is
  -28.0 ps::

      g_link[0].u_record_link.rec_ready (clocked at 463.1 ps)
        -> wire5202 44.8 ps, wire5201 91.7 ps   (the top's long wire to slice 0)
        -> u_slice_0/hold3824 81.3 ps           (the slice's first buffer, behind that slew)
        -> ... u_slice_0/u_record_queue.rec_data[10]/D at 1378.7 ps, clocked at 397.7 ps
      slack -28.0 ps

  ``rec_ready`` is one of the two slice inputs that are not registered at
  the pin. The slice's views hold a single value for each arc, written at an
  ideal input edge, so the top's sign-off does not see the slower slice
  buffer behind the top's slew; the next BUFx2 on the same path takes 23 to
  37 ps. The fix is a repeater beside each slice's ``rec_ready`` pin in the
  top, or a transition limit on the top's nets into slice pins; neither was
  built in this session. The item is in ``signoff/pending``.
