eco_slew-01: the ECO's slew repair on extraction, on trc_top-19's routed database
==================================================================================

State: a copy of trc_top-19's build folder (the top from its routed database on,
with the slice's views and GDS), and the top's ``eco`` stage run by hand at
``NUM_CORES=3`` with the commands of the Makefile's recipe, because the copied
stamps would rebuild both levels from synthesis on the release 2.0 RTL. The
script is that of commit c2a5a80. Only the first of the top's two rounds was
run (find, both shift-mode finds, fix, reroute and check).

Cause
-----

In trc_top-19 the worst signal slew at SS was 316 ps against the libraries'
320 ps, at ``place3552/A`` on ``net1622``, a 155 um wire from a BUFx16f
(``wire1631``, the buffer of ``scan_top_in[4]``) to one load along the south
edge. The find step listed the net from its extraction in both rounds, but the
splits acted only on listed nets that were still over the limit after
``repair_design``, and ``repair_design`` judges the nets that it changes from
the placement estimate, which kept this one under 280 ps. The routed database
read 290.4 ps there before the ECO and 316.3 ps after it.

Fix
---

The find step now lists every signal pin over ``ECO_MAX_SLEW`` (280 ps) at SS
on its extraction, and the fix step splits each listed net before
``repair_design``, whatever the estimate says. A lone load goes to a repeater
halfway along the wire. A last step of each round (``check``) extracts the
round's database again and fails on an open net or a signal pin over 320 ps.
The first find listed two nets::

    eco: 2 nets over 280 ps at SS on the extraction: net1622 {u_shift_clocks.g_phase\[3\].u_gate.enable}
        (u_shift_clocks.g_phase[3].u_gate.u_icg/ENA 310.3, _16631_/Y 302.9, place3552/A 290.4)
    eco: net1622 split, 1 of its 1 loads on a buffer at 79.4 3.6
    eco: u_shift_clocks.g_phase\[3\].u_gate.enable split, 1 of its 1 loads on a buffer at 233.7 130.3

and the check after the round found nothing::

    eco: 0 nets open:
    eco: 0 signal pins over 280 ps at SS on the extraction:

The check step was run once on a bad input, a copy of trc_top-19's routed
database before the ECO, and failed as it should::

    eco: 2 nets open: net3865 net4099
    eco: 6 signal pins over 280 ps at SS on the extraction: shift_clock_port3635/A 341.0, ...
    Error: eco.tcl, 194 eco: 1 signal pins over 320 ps at SS and 2 nets open

The reroute that failed
-----------------------

The first attempt also left out the antenna count and the setup repair, which
had changed nothing in trc_top-19's two rounds. Its fix step wrote a database
of 53.9 MB against 46.2 MB, and the reroute step's detailed route on it failed
twice in the same way::

    Completing 30% with 189659 violations.
    Completing 100% with 460499 violations.
    Error: checkConnectivity break, net hdr0_desc[61]

With both sections back the same round rerouted its two open nets with no
violation. ``check_antennas`` orders the router's wires before they are
written, as the flow's route stage does, and the kit has no antenna rules to
count. The setup repair found nothing in either attempt, and the two were not
run apart.

Results
-------

Worst slew at SS of signal pins other than clock pins, on the flow's
extraction, with the routed database's figures from the first find step:

=====================================  ==============  ===============  ==============
Figure                                 routed, before  trc_top-19 ECO   this run, one
                                       the ECO         (two rounds)     round
=====================================  ==============  ===============  ==============
Worst signal slew at SS                341.0 ps        316.3 ps         272.8 ps
Worst on a net not held constant       310.3 ps        316.3 ps         271.9 ps
Signal pins over 280 ps at SS          6               1                0
Setup WNS at SS (flow)                 -27.9 ps        +30.9 ps         +19.5 ps
Hold WNS at FF (flow)                  -0.1 ps         +10.0 ps         +5.1 ps
=====================================  ==============  ===============  ==============

The worst pin after the round is ``test_mode_east3652/A`` on a held net, and
the worst of the others is ``g_link[0].u_record_link.g_word[2].word_q[19]$_DFF_P_/D``
(255.1 ps was the worst such word pin in trc_top-19). The setup path at SS is
the register core's ``command_address_q[11]`` to ``core_read_data[5]`` in both
builds. It lost 10.9 ps at ``place3186`` after the reroute, although the setup
repair saw 24.0 ps before routing in both.

Run times at three threads: find 34 s, the two shift-mode finds 19 s and 20 s,
fix 41 min (34.6 min in the first attempt), reroute 16.8 min and check 36 s.

Not run
-------

The second round was not run, so hold at FF stands at the first round's
+5.1 ps with 11 endpoints under the 10 ps margin, which the second round
repairs in trc_top-19. No sign-off run was made on this database, and the
slice's ECO was not run (the slice finishes from its routed database).

Later reading
-------------

The two sections were tested apart after release 2.0 with the installed
OpenROAD (26Q2), in scratch copies. ``flow/lib/eco.tcl`` was not changed.

The setup repair changes nothing. A session set up as the fix step on a copy
of the 2.0 top's ECO database (placement estimate with the extraction read
back, fill removed, the top's global route setup, incremental global route
started) ran ``repair_timing -setup -setup_margin 5``, which printed
``RSZ-0098 No setup violations found``. The database written before and after
it was byte for byte the same, and so were the net order, the cells, the wire
entries, the guides and the worst setup and hold slack at both corners. After
``global_route -end_incremental``, the written database and the guides were
the same as those of the same session without the repair.

``check_antennas`` changes nothing either, and it does not order the wires.
On a copy of the 2.0 slice's ECO database, and on the flow's stock ``gcd``
example for the kit after its nets were routed again in the fix step's way,
the database written after it equals the one written before it, and no net is
marked as wire-ordered. On ``gcd`` the same holds for the fix step's other
commands after the route (``design_is_routed``, fill, ``global_connect``,
``check_placement``). The reason given above and in the script's comment is therefore not what
this OpenROAD does.

What orders the wires is extraction: ``extract_parasitics`` re-encodes every
routed net in memory and stores its RC network. A database written after it
is larger, and a detailed route in a later session reads its wires as broken.
This reproduces both figures of the failed attempt:

=============================================  ==================  ==============================
Database written                               Size                detailed_route in a later
                                                                   session (two nets rerouted)
=============================================  ==================  ==============================
2.0 top ECO, as the fix step writes it         47.1 MB             not run
2.0 top ECO, after ``extract_parasitics``      55.0 MB (+16.9%)    not run
failed attempt above (usually 46.2 MB)         53.9 MB (+16.7%)    ``checkConnectivity break``
``gcd``, as ``detailed_route`` writes it       1.26 MB             no violation
``gcd``, after ``extract_parasitics``          1.39 MB (+10.4%)    ``checkConnectivity break``,
                                                                   then signal 11
=============================================  ==================  ==============================

On ``gcd`` the extraction took the wire entries from 29,297 to 13,785, and the
later route printed 40 lines like the first below before it stopped on the
failed reroute's error::

    Error: _009_ Error: 2 pin not visited #guides = 16
    Error: checkConnectivity break, net _009_

The first attempt's fix database was thus most likely written after an
extraction in the same session. The script of that attempt (commit 97868ea)
writes before it extracts, as the present one does, and the steps were run by
hand, so what wrote it that way is not known. The released ECO databases
carry the router's own wires (no net marked as ordered), and in release 2.0
no reroute step ran a detailed route, since both levels' fix steps left no
open net.

Not run: a full ECO round without the two sections, with an open net for the
reroute step, which is what would show that they can go. A narrower test on
the 2.0 slice (274 nets routed again) stopped with DRT-1231 in its third
iteration after 75 minutes at two threads, as trc_slice-18's narrow reroute
sets did, so the route tests above used ``gcd``. Any session that writes a
database after ``extract_parasitics`` leaves one that detailed routing cannot
route incrementally.
