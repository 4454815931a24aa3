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
d4f920f    ``ECO_REROUTE_ALL = 1`` for the slice: every     stopped in the fix step, not run to the
           signal net is routed again after the repairs     end (see Result)
=========  ===============================================  ==========================================

The same-session retry was removed, since the router's state after DRT-1231
did not recover. The wider reroute set gives the router room around every
changed cell from the start. In a trial count on the routed database with
307 cells marked as changed (every 200th cell, spread over the slice) the
set held 12,474 of about 29,000 nets, so it costs routing time where the
changes are scattered.

Result
------

The trial of commit d4f920f was stopped in its fix step, before it routed,
because a full reroute of the slice takes about an hour and would not have
ended in the time left. It is the next run. The slice's ECO has therefore
not yet written a routed database, and it has no sign-off and no figures. With ``ECO.trc_slice`` set, the slice's build stops
in the ECO until a reroute passes, so a release run cannot start from this
commit without it. The slice's release 2.0 figures still come from
trc_slice-17.
