trc_top-03: routing and the first full sign-off run
===================================================

State: the clock tree of trc_top-02, routed on M2 to M7, filled, streamed and
judged by ``signoff run signoff/trc_top.toml -j 6``. The slice was not routed
when this run started, so the top stands on the views of the slice's
clock-tree database and on the abstract LEF that the top was placed with
(``build/trc_top/slice_views_used``, 77.328 um wide), and the slice is a black
box in the GDS. The routed slice (76.464 um wide, views with ideal internal
clocks) came later and was not used.

Routing
-------

Global route had no overflow (10.7% of M2 to M7 used). Detailed route took
40 minutes on six threads and ended clean::

    [INFO DRT-0199]   Number of violations = 5507.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The final report stopped in the power-grid analysis (signal 11 in
``sta::Power::findActivity``), so it was run without ``PWR_NETS_VOLTAGES``,
and the drop was left to sign-off. The register-port delay chain had been
given the same name for its buffers and their nets, which Yosys rejects, so
four nets were renamed in ``final.odb`` and ``final.v`` was written again.
``post_cts.tcl`` now names the nets apart.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 19 checks passed in 16.6 minutes.
Functional mode met setup and hold at every corner, and the drop was 0.68%
against the specification's 2.0%. The failures and their causes:

- ``slack``: shift-mode hold at the header, VC and scan inputs of slices 1
  to 3 (``-0.31622 ns (at least 0), scan1_in[6] to u_slice_1/scan_in[6]``,
  436 endpoints at SS). The cause is in trc_top-02. It needs either views
  whose hold constraints do not carry the slice's internal latency, or an
  input reference for those phases that the specification allows.
- ``drc``: ``M9.W.5``, 34 markers of the 2 um maximum width of M9, on the
  16 um bump pads of ``pads.tcl``. The pads must be drawn as straps of 2 um at
  most, which means a new floorplan and a new route.
- ``lvs`` and ``routing``: one open, ``net4435``, whose hold buffer feeds
  ``wd_in[0]`` of both record banks. The router reported no violation there.
  It was not mended.
- ``clocks``: the export registers sit up to 78.5 ps from the mean at SS,
  against 50 ps, and one of them (``u_export.second_valid_q``) sees a clock
  slew of 150.5 ps at TT, against 60 ps.
- ``electrical``: the select input of the register-port clock mux has a
  slew of 558 ps at SS, against 320 ps. The mux's AO22 was moved from 204 um
  to 394 um across during the clock-tree stage, while its INVx1 stayed, so the
  inverter drives 190 um of wire. The mux and its inverter should be fixed in
  place before the tree.
- ``parasitics``: the same open net.
- ``structure`` and ``crossings``: ``csr_addr[0]`` and ``csr_addr[1]`` are
  never read, and the configuration has no ``[[crossing]]`` entries for the
  reset and register-port synchronizers. Both belong to the configuration.
- ``record``: ``runs/signoff.csv`` has no row for trc_top.

``levels`` printed N/A, because the slice has no GDS in the configuration.

===============================  ================  ==================
Figure                           flow (estimate)   sign-off
===============================  ================  ==================
setup WNS, func SS (ps)          +0.1 (grt)        +25.6
hold WNS, func FF (ps)           +15.0 (grt)       +11.1
hold WNS, shift SS (ps)          not repaired      -316.2
hold WNS, shift FF (ps)          not repaired      -194.4
router violations                0                 0
DRC rules over stock             not run           1 (34 markers)
opens                            none reported     1
cell area (um2)                  2,126.0           2,126.0
hold buffers                     2,930 (10.05%)    not judged
static drop (%)                  not run           0.68
power (mW)                       not run           10.90
===============================  ================  ==================

Unchecked: the DRC deck ran on 120 of the die's 600 windows. The slice's
power in the drop analysis is only what its Liberty states, so the drop is an
estimate. The hold-buffer share (10.05% of cell area) is over the
specification's 8% and has no check of its own yet.
