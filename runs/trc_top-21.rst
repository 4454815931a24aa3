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
d0646eb    the wider reroute set of trc_slice-18               see Result
=========  ==================================================  ==========================================

The ``root_flag[0]`` far load of release 1.1's ECO does not exist in this
build, since the register is synthesized with the rest of the register
core.

Result
------

With commit d0646eb the first round's fix step rerouted 3,415 nets around
the 480 changed cells, and its detailed route passed the point of the
earlier stop without DRT-1231. From the fifth iteration on it held three
violations, and it was still in its nineteenth (stubborn tiles) iteration
with those three when this record was written. The step fails on any
violation that the router leaves, so this round would not pass as it
stands. The second ECO round, the GDS, the views and sign-off of this top
have not run.
