trc_top_log_wrap_clear-01: release 2.1 development run
======================================================

State: the metal-only change of release 2.1 built by ``make eco-log-wrap-clear``
on the build of release 2.0 (the databases of runs trc_slice-19 and trc_top-24,
copied into the development build folder), at commit cbfb0e4 of the change's
scripts, then ``signoff run --record`` on ``signoff/trc_top_log_wrap_clear.toml``
and its shift variant at commit e0a6913. This is not the release run of 2.1: that one is
a single ``make signoff RECORD=1 RELEASE=1`` from an empty build folder, which
also rebuilds release 2.0, and it has not been made.

The development build was not one make. The route session of the last
development route (17 nets, 578 s) wrote its wires and then aborted in
OpenROAD's exit (``double free or corruption``), so the splice, the copy of
the SDC and ``make eco-log-wrap-clear`` with ``-o`` on the routed database
were run by hand after it. ``route.py`` now ends with ``os._exit`` after its
last output, which the next build runs for the first time.

A ``make handoff-log-wrap-clear`` started in the same folder while the first
sign-off runs of this build were going rebuilt the slice's views from its
placement over its final views, because the change's synthesis then pulled
``views-trc_slice`` (it no longer does). Those runs were stopped, the slice's
folder was copied again from release 2.0's build, and both configurations
were signed off again with ``--record``; the figures below are from those runs.

The change
----------

The plan (``reports/plan.log``) compares the patched RTL's synthesis with
release 2.0's and finds the taps in the released netlist::

    plan: changed sink u_event_log.wrapped_q/D
    plan: changed sink u_register_core.core_read_data[0]/D
    plan: 4173 sinks of the two syntheses compared, 2 changed
    plan: decode_own_read from _06837_
    plan: index_not_full from _05289_
    plan: reset from net3571 net3572 net3573 net3574 net3575 net3576
    plan: serve from _06843_
    plan: word_not_status from _07448_
    plan: the spare gates give the patched flag's next state, proved
    plan: _12198_/B2 moves to the spare flop

The patch takes spare group 9 (283.9 um of summed distance to the taps and
loads, against 402.0 um for group 10), and the nearest candidate of each tap
(23.4 to 48.5 um from the group). Seven cells of the group build the flag
(two inverters, two NAND2, the AOI22, one NOR2 and the flop), and its buffer
and XOR2 delay the flop's D. Revision bit 0 moves from its TIELO to its
TIEHI. The hand-off spare list marks the nine used cells.

Route
-----

The route of the first development build rerouted every changed net whole.
Sign-off then failed twice on it: the frozen check found VIA45 and VIA56
gone from ``_06837_``, ``_06843_`` and ``net3574``, which run on M5 and M6 in
release 2.0, and the routing check found two M3 corner-spacing errors
between new wires and held ones, a rule that the router does not check
against special wires. Routing the two held neighbours again as well
(a second build) cleared those two and left six more at new places, and
that build also lost upper-layer vias.

In this build a net that only gains loads keeps its wire, and a branch is
routed from its nearest M2 to M4 segment to the new loads. After each clean
detailed route an own check measures every diagonal gap between a new wire
and a held shape; a held box nearer than 20 nm is widened by 3 nm and the
new net routed again::

    route: _05289_ branches at M2 (320904, 135450) to 2 loads
    route: _06837_ branches at M3 (328392, 129204) to 1 loads
    route: _06843_ branches at M3 (327564, 135108) to 1 loads
    route: _07448_ branches at M4 (328461, 134544) to 1 loads
    route: net3574 branches at M2 (329832, 118440) to 1 loads
    route: spare_9_flop_scan branches at M3 (330336, 95112) to 2 loads
    route: attempt 1, 0 violations
    route: 1 corners of new wires closer than 20 nm to held corners, routed again: _05289__branch
    route: attempt 2, 0 violations
    route: 17 nets routed (6 of them branches of tapped nets, 0 neighbours) in 578 s

The splice compared every other net's wire with release 2.0's, byte for
byte: 17 nets differ, the planned ones, and wires or vias differ on M1 to
M4 and V1 to V3 only. ``net3574`` was once released as a neighbour in the
first attempt, for a short against its own branch; its wire of release 2.0
is the one written back.

Pre-route timing
----------------

``reports/pre_route_timing.txt``, worst slack in ps before and after through
each tapped net, functional mode (the hold figures are the same in shift
mode). The sessions time the project's SDCs without sign-off's port budgets,
so their worst figure of the design (165.0 ps at SS) is not sign-off's.

====================  ===============  ===============  ===============  ===============
net                   SS setup         SS hold          FF setup         FF hold
====================  ===============  ===============  ===============  ===============
``_06843_`` serve     259.5 > 337.3    220.6 > 165.5    568.5 > 620.9    105.0 > 71.2
``_05289_``           593.9 > 485.5    113.2 > 121.8    782.0 > 749.3    51.1 > 25.7
``net3574`` reset     328.8 > 359.1    129.2 > 98.5     596.5 > 605.6    43.5 > 27.8
``_06837_``           259.5 > 342.9    146.4 > 123.8    579.0 > 640.6    61.5 > 28.6
``_07448_``           454.4 > 472.3    194.0 > 172.4    697.2 > 709.1    88.5 > 55.8
``_00155_`` old flag  661.0 > 851.5    53.2 > 41.1      817.4 > 911.6    21.8 > 15.5
into the spare flop   758.0 > 396.5    81.9 > 81.9      865.9 > 681.3    19.0 > 19.0
====================  ===============  ===============  ===============  ===============

Without the hold delay the paths into the spare flop read -2.5 ps at FF: the
spare's ungated leaf reaches it at 287.6 ps, the write index's gated leaf at
208.2 ps.

Sign-off
--------

Both configurations give SIGNOFF PASS: the functional one 31 checks passed,
the planted faults 5 of 5 caught, the shift one 30 passed. Frozen passes on
its 17 items (base layers, ports, pins, pin order, outline, clock tree, and
the wires, vias and fill of V4 to M9), equivalence with the renamed reference
and the RTL comparison pass, and the goals hold: 0 cells added, removed,
moved or resized, 17 nets rerouted against at most 40. Mutants: 29 of 30 and
18 of 20 of the drawn controls.

The project's own scripts on this build::

    SCAN SHIFT PASS      (top: 2601 flops, 12 spare flops among them, 325 to 326 a chain)
    FOUR STATE PASS      (patched RTL, expected ID 0x54524321)
    FOUR STATE PASS      (2.1 top netlist with release 2.0's slice)
    OLD FLOP FANOUT PASS (the old flag reaches only its own D and its successor's SI)
    PASS lef .../log_wrap_clear/trc_top/trc_top.lef: outline and 883 pins with their shapes, in order, equal

After sign-off, ``make timing-log-wrap-clear`` times the routed change with its
own extraction (``reports/final_timing.txt``). The routed paths into the
spare flop have +296.2 ps of setup at SS and +50.9 ps of hold at FF, and the
old flag's scan path into its successor +16.9 ps of hold at FF, against
+21.8 ps in release 2.0 (design review case E3). The tapped nets lost setup
where the estimate had read a gain: ``_06837_`` and ``_06843_`` from 259.5 to
215.8 ps at SS.

Before and after
----------------

==========================================  ===========================  ===========================
figure                                      release 2.0 (trc_top-24)     release 2.1 (this run)
==========================================  ===========================  ===========================
setup, functional, SS / TT / FF             +41.7 / +229.2 / +287.5 ps   +41.7 / +229.2 / +287.5 ps
hold, functional, SS / TT / FF              +30.3 / +16.9 / +9.0 ps      +30.3 / +16.9 / +9.0 ps
hold, shift, SS / FF                        +30.3 / +9.0 ps              +30.3 / +9.0 ps
worst signal slew                           no pin over its limit        no pin over its limit
                                                                         (against the slices' 40 ps:
                                                                         33.0 ps)
clock slew at TT                            34.1 ps                      34.1 ps
power, functional / shift                   140.5 / 28.4 mW              140.5 / 28.4 mW
static IR drop, functional / shift          1.840% / 0.356%              1.840% / 0.356%
spares used                                 none                         group 9: 9 cells, and revision
                                                                         bit 0's TIEHI
nets rerouted, layers changed               none                         17; M1 to M4, V1 to V3
==========================================  ===========================  ===========================

The layout picture of the change's area, with only the changed nets' wires
drawn, is ``runs/trc_top_log_wrap_clear_change.png``.

Left open
---------

* The release run of 2.1 has not been made, so release 2.0 is not yet
  confirmed from one clean build, and the six release checks have not run.
* The pre-route sessions read the SS extraction of release 2.0 at both
  corners, and their placement estimate read two tapped nets 80 ps better
  than the routed change gave.
* The route holds every other net as special wires, against which the
  router checks no corner spacing; the own check of diagonal gaps stands in
  for that rule.
* The development build was not one make (see State).
