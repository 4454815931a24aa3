trc_top-11: second build with lockup latches, routed ECO, recorded sign-off
===========================================================================

State: commit c2e3d1d for the stages up to routing, rebuilt from the floorplan
on the views of trc_slice-11, then the routed ECO stage of commit e66d0fa and
the finish. Judged by ``signoff run signoff/trc_top.toml -j 7 --record`` and
the shift variant ``signoff/trc_top_shift.toml`` in the same way, and by the
project's own scripts on the final netlists. The top is not signed off.

Changes against trc_top-09
--------------------------

The register port's 85 flops open chain 7, and ``scan_lockup_top`` follows
them on the last one's clock, so the chain's scan output leaves a core flop.
The 32 slice lockup latches hang on their phase gates through a buffer beside
the gate and one beside the latches. Each mux's select inverter,
``test_mode`` buffer and shift-input buffer are moved to the mux after the
tree. The routed ECO ran on the routed database::

    eco: before, slow corner: setup 119.8 ps, hold -17.1 ps, 1 hold endpoints under 10 ps
    eco: before, fast corner: setup 303.2 ps, hold -2.9 ps, 29 hold endpoints under 10 ps
    eco: 27 hold buffers
    eco: 11 shift-mode delay cells
    eco: 43 cells new, resized or moved, 219 nets to reroute
    eco: marker left from the flow's detailed route: bbox = (324.8530, 108.3520) - (324.8640, 108.3840) on Layer M6
    eco: after, slow corner: setup 106.3 ps, hold 21.4 ps, 0 hold endpoints under 10 ps
    eco: after, fast corner: setup 303.3 ps, hold 9.8 ps, 4 hold endpoints under 10 ps

Results
-------

======================================  ==============  ==============
Figure                                  trc_top-08      trc_top-11
======================================  ==============  ==============
Setup WNS, functional, SS               +59.2 ps        +102.6 ps
Hold WNS, functional, SS / FF           +4.2 / -0.1 ps  +24.2 / +9.8 ps
Hold WNS, shift mode, SS / FF           -179.1 /        -16.4 /
                                        -90.9 ps        -24.5 ps
Phase 0 gate load, mux input slew       64.7 fF,        passes
                                        1.011 ns
Hold buffers, share of cell area        7.68%           6.85% (6.45%
                                                        functional,
                                                        0.41% shift)
Flat timing, functional hold, FF        -13.1 ps        +0.3 ps
Flat timing, functional setup, SS       -2.1 ps         +31.3 ps
Flat timing, shift-mode hold, SS / FF   -179.1 /        -36.2 /
                                        -90.9 ps        -26.8 ps
======================================  ==============  ==============

The scan shift simulation passed through all 40 chains on the final
netlists, with the 33 lockup latches counted, the stagger active and every
functional input driven at random. The four-state run passed on the RTL and
on the final netlists. The target check passed (SLVT 12.1% of cells, 1,924
hold buffers at 6.85% of cell area, channels of 5.184 um).

Both runs ended::

    SIGNOFF FAIL trc_top (not signed off): 21 passed; failed: equiv, rtl, routing, lvs, parasitics, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL trc_top-shift (not signed off): 21 passed; failed: equiv, rtl, routing, lvs, parasitics, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

DRC, mutants (27 of 30), coverage, bench, crossings, power and drop passed:
139.3 mW and 1.362 / 1.829% on VDD / VSS in function, 28.1 mW and 0.268 /
0.353% in shift mode. Sign-off's worst setup over both modes reads 0.0 ps,
because the slice lockup latches borrow time in shift mode, where their data
arrives after the phase clock falls. The functional setup WNS is +102.6 ps.

What is still open
------------------

* Shift-mode hold misses on 21 endpoints at SS, by up to 16.4 ps, on paths
  from register-port flops into the core's register-port copies
  (``u_register_port.write_data[11]`` to ``u_register_core.write_data[11]``),
  and by up to 24.5 ps at FF on slice 0's scan outputs. The ECO's shift
  session had listed 10 endpoints under 10 ps, and sign-off's extraction and
  reference pins see more; flat timing adds a top chain's scan input at
  -36.2 ps (SS).
* One net is open: ``net3607``, the write data bit 111 shared by the two
  record SRAMs, whose M4 wire at 361.876, 75.516 um does not reach the second
  SRAM's pin (lvs, routing and parasitics checks, and one net without
  parasitics in flat timing). The ECO rerouted it as a neighbour of a new
  cell, and its router reported no violation on it.
* One short on M6 at slice 3's east edge (324.858, 108.368 um), where a via
  from M7 lands on the strip that the top blocks beside the slice's core. The
  flow's route left it, and the ECO's reroute of the net left it again.
* Port skew at SS is 52.5 ps against 50 on two FIFO slot registers, whose
  clock gate the tree reaches over a long wire with repair buffers on it.
* The ``test_mode`` net reaches the six mux buffers unbuffered across the
  die, and its slew is 0.437 ns at SS at the slice 0 mux, now that the
  register-port mux's buffer stands at the east edge.
* Equivalence and the RTL comparison see the slice scan inputs through the
  lockup latches, whose phase gates the comparison does not find closed (see
  the record's note below).

The equivalence note: with ``test_mode`` held at 0 the shift-clock counter is
cleared and every phase gate is closed, so the latches are transparent, but
the comparison takes the counter's flops as free state and the latches as
registers. A trial that also held the 32 latches' clock pins at 0 in the
configuration's ``[[inserted]]`` table still failed in the same way (``signoff
run --only equiv,rtl``), so the table was left as it was. The next step is a
bypass of each latch selected by ``test_mode``, so that the slices' scan
inputs equal the ports' in the functional mode by structure.
