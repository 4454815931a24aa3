trc_top-21: the release 2.0 top, first build
=============================================

State: commit e487bc6 (release 2.0 RTL, spares, revision ties and the
release 2.0 testbench) built at 7 threads in a development folder on the
views of trc_slice-17, from synthesis through routing. The ECO stage then
ran at later commits of ``flow/lib/eco.tcl``, as listed below. The slice's
views are those of trc_slice-17, which did not pass sign-off, so nothing
here is a release figure.

Through routing
---------------

Synthesis gave 10,468 cells (10,243 in release 1.0, the difference being
the ``EXPORT_PEAK`` logic, the register core's reset window and the sixteen
revision ties). The floorplan stitched the chains with chain 7 holding the
85 register-port flops, the lockup latch and 238 core flops, and the spare
stage put twelve groups in one line::

    spares: 11739 own cells, 12 groups on 12 by 1, 12 moved off macros, free area 13677.3 um2, pitch 33.76 um

The floorplan and scan check passed on the placed database, with every
item of the spares and the revision pairs (sixteen cells fixed, abutting in
pairs, supplied), chains of 326 and 325 flops and one tree crossing through
the lockup latch. After the tree, setup was +0.01 ps at the slice input
``u_slice_0/rec_ready`` on the flow's estimate (+48.2 ps in trc_top-19), and
1,633 hold buffers went in. After routing the ECO's first extraction read::

    eco: before, slow corner: setup 81.8 ps, hold 11.4 ps, 0 hold endpoints under 10 ps, 11 slew and capacitance violations (8 held constant)
    eco: before, fast corner: setup 290.6 ps, hold -9.7 ps, 275 hold endpoints under 10 ps, 4 slew and capacitance violations (4 held constant)

ECO attempts
------------

=========  ==================================================  ==========================================
Commit     Step                                                Outcome
=========  ==================================================  ==========================================
3d47fd0    find                                                signal 11 in ``get_property`` on the
                                                               port ``scan_top_out[4]``, listed at
                                                               284.2 ps
57fcfa0    find, ports looked up with ``get_ports``            STA-0100, the later commands take no
                                                               port
a4c88e2    find, ports read from the database; fix             found 2 nets over 280 ps
                                                               (``cfg_wdata[9]``'s, 327.6 ps, and
                                                               ``scan_top_out[4]``), 120 shift-mode
                                                               hold endpoints under 30 ps at SS; the
                                                               fix changed 480 cells and 1,336 nets,
                                                               and its detailed_route stopped with
                                                               DRT-1231 on
                                                               ``u_root_detector.g_pair[18].run_q[3]/D``
d0646eb    the wider reroute set of trc_slice-18               held three shorts on M4 to M6 from the
                                                               fifth iteration on, not run to the end
5c0d6bc    round 1 with every signal net routed again          0 routing violations, 0 open nets; the
           (``ECO_REROUTE_ALL = 1`` given on the command       check step failed on five pins of held
           line)                                               test-mode nets at 433 to 449 ps, so only
                                                               the last round now fails on slew
af69222    both rounds, keeping the wires of the unchanged     round 1 held six shorts against the
           clock nets (``ECO_REROUTE_ALL = data``)             obstruction at slice 3's east edge
                                                               (``net3255``, ``rec_data[24]``) through
                                                               all iterations; the variant is removed
af69222    round 2 on 5c0d6bc's first round, every signal      0 routing violations, 0 open nets, one
           net routed again (``ECO_REROUTE_ALL = 1`` given     pin over 280 ps (``scan_top_out[4]``,
           on the command line)                                284.2 ps); see Result
=========  ==================================================  ==========================================

The ``root_flag[0]`` far load of release 1.1's ECO does not exist in this
build, since the register is synthesized with the rest of the register
core.

Result
------

The first round (commit 5c0d6bc's ``flow/lib/eco.tcl``, every signal net
routed again) changed 480 cells and routed 16,085 nets with no violation
left. Its check step then read five pins of held test-mode nets at 433 to
449 ps (``test_mode_buffer_13695/A`` the worst), which the first round's
section for held nets had not brought down and which the second round's is
there to repair, as in release 1.x. The check step has since failed on slew
only in the last round.

A trial that kept the unchanged clock nets' wires was started because the
second round's find step read 234 endpoints under the 10 ps hold margin at
FF (worst -7.9 ps). Those figures were read against the routed SDC, which
keeps the tree step's 20 ps of extra hold uncertainty on the SRAM clock
pins, so they were no sign of the new clock wires: the worst of them runs
into a record SRAM's write data and is 20 ps better at the constraints'
8 ps (+12.1 ps). The trial's round 1
held six shorts and the variant was removed (61c41c3).

The second round, run by hand with the Makefile's steps on the first
round's database, changed 14 cells (two repeaters on held nets, two slew
splits, two repair_design buffers, one repeater at a slice input, one hold
buffer and one shift-mode delay cell) and routed 16,099 nets again with no
violation. Its check step, with the SRAM pins at 8 ps (93c46fa's code, run
on the written database)::

    eco: 0 nets open:
    eco: 1 signal pins over 280 ps at SS on the extraction: scan_top_out[4] 284.2
    eco: check, slow corner: setup 77.5 ps, hold 32.0 ps
    eco: check, fast corner: setup 279.5 ps, hold 9.0 ps

The top of this build stands on trc_slice-17's views, which did not pass
sign-off, so its GDS and sign-off figures are recorded only as development
figures below, and the rebuild of the top on the ECO'd slice is trc_top-22.
