trc_slice-18: the routed ECO at the slice
=========================================

State: trc_slice-17's routed database in a copy of its build folder, at the
same checkout path, with the slice's ``eco`` stage switched on (commit
c3b6dae) and run at 4 to 7 threads. Only the ECO and the stages after it ran.
Each attempt below is a later commit of ``flow/lib/eco.tcl``.

The find step read the misses of trc_slice-17 on its own extraction and
listed five nets over 280 ps at SS, the 85-load scan-enable net among them::

    eco: before, slow corner: setup 19.7 ps, hold 35.1 ps, 0 hold endpoints under 15 ps, 185 slew and capacitance violations (0 held constant)
    eco: before, fast corner: setup 155.0 ps, hold -1.7 ps, 132 hold endpoints under 15 ps, 103 slew and capacitance violations (0 held constant)
    eco: net2974 split, 42 of its 85 loads on a buffer at 24.2 2.4
    eco: 157 cells new, resized or moved, 1052 nets to reroute

Attempts
--------

=========  ===============================================  ==========================================
Commit     Change                                           Outcome
=========  ===============================================  ==========================================
c3b6dae    the slice finishes through the ECO               detailed_route stopped with DRT-1231 on
                                                            ``g_row[0].u_row.new_word_c6[58]/SE``
3d47fd0    on DRT-1231, clear the nets within 3 um of the   the second detailed_route in the same
           pin and route again in the same session          session kept 1,175 violations through 64
                                                            iterations, and the step failed
a3e5726    reroute the nets of every cell within 2 um of    the step stopped in the new code
           a changed cell, in its row and the rows next     (``dy`` is no method of a database box)
           to it, and drop the retry
d0646eb    the same, with the box height read from its      5,752 nets rerouted; the first iteration
           corners                                          passed (8,710 violations), and the third
                                                            stopped with DRT-1231 on
                                                            ``g_row[1].u_row.read_counts_c3[50]/D``
d4f920f    ``ECO_REROUTE_ALL = 1`` for the slice: every     passed: no routing violation, no open
           signal net is routed again after the repairs     net, no pin over 280 ps (see Result)
=========  ===============================================  ==========================================

The same-session retry was removed, since the router's state after DRT-1231
did not recover. The wider reroute set gives the router room around every
changed cell from the start. In a trial count on the routed database with
307 cells marked as changed (every 200th cell, spread over the slice) the
set held 12,474 of about 29,000 nets, so it costs routing time where the
changes are scattered.

Result
------

The trial of commit d4f920f was first stopped in its fix step for lack of
time, and ran to the end in the next session at 7 threads (58 minutes for
the stage, 50.5 of them in detailed route). The fix step changed 157 cells
(five slew splits, three repair_design buffers and 149 hold buffers) and
routed all 29,249 signal nets again. Its log::

    eco: 0 routing violations after detailed_route
    eco: after, slow corner: setup 7.1 ps, hold 33.7 ps, 0 hold endpoints under 15 ps, 0 slew and capacitance violations (0 held constant)
    eco: after, fast corner: setup 163.3 ps, hold 14.4 ps, 23 hold endpoints under 15 ps, 0 slew and capacitance violations (0 held constant)
    eco: 0 nets open:
    eco: 0 signal pins over 280 ps at SS on the extraction:

The ``after`` lines are the ECO's two-corner estimate with the changed nets
from placement; sign-off times one corner a session. The same folder then
ran ``finish`` (GDS), the final views, and ``signoff run`` on both
configurations at 4 threads each, without ``--record``:

* trc_slice: SIGNOFF PASS, 30 passed (not applicable: frozen, antenna,
  rebuilt, levels).
* trc_slice-shift: SIGNOFF FAIL on ``record`` alone, 28 passed. The check
  compares with the last recorded shift run, which is still release 1.x's
  (setup 5.3 ps, wire length 152,610 um), while this layout has setup
  26.4 ps and 156,808 um. Every other item passed.

=========================================  ==============  ==============
Figure (sign-off, functional)              trc_slice-17    trc_slice-18
=========================================  ==============  ==============
setup at SS                                +25.6 ps        +26.4 ps
hold, worst (FF)                           -1.0 ps         +14.4 ps
worst signal slew at SS                    335.0 ps        271.8 ps
clock slew at TT                           55.3 ps         56.2 ps
port skew                                  32.6 ps         32.2 ps
power                                      32.44 mW        32.45 mW
static drop                                0.298%          0.298%
cell area                                  4,423.2 um2     4,432.9 um2
wire length                                156,649 um      156,808 um
=========================================  ==============  ==============

Hold at SS and TT is +37.9 and +22.7 ps, and shift mode's hold reads the
same at each corner. In shift mode the slice takes 6.28 mW with a drop of
0.042%.

The worst setup path at SS runs from the input ``rec_ready`` to
``u_record_queue.rec_data[29]`` (+26.4 ps), the worst hold path at FF from
``g_row[3].u_row.new_word_c4[21]`` into the row's SRAM. The worst signal
slew is 271.8 ps on ``g_row[2].u_row.new_word_c5[62]``'s scan enable pin.
Both misses of trc_slice-17 are closed by the routed ECO. These are
development figures of a build folder that was carried across sessions,
not of a release run.

``trc_slice-18_final.png`` beside this record is the routed slice of this
run, drawn by ``make image-trc_slice IMAGE_FROM=final`` from its final
database.
