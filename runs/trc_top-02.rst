trc_top-02: clock trees for both modes
======================================

State: the placement of trc_top-01, with the slice from the views written
from its clock-tree database (``build/trc_top/slice_views_prop``) and the hooks
``flow/trc_top/clock.tcl``, ``post_cts.tcl`` and ``route.tcl``. The SRAM
clock pins were taken off before the tree, and the slices stayed on it as
sinks with the internal latency of their view.

Tree as built
-------------

The tree builder balanced the slices against the register tree with 33 delay
buffers on ``clk`` and gave ``test_clk`` a tree of its own through the four
phase gates (42 delay buffers). Register arrivals at SS spread from 444 to
587 ps, 502 ps on average. Three faults remained before repair:

- An SRAM hung on its nearest register's leaf loaded that leaf with 64 fF, and
  its clock pin arrived at 631 ps, about 130 ps after the leaf's flops. Every
  write-data pin of the record banks then missed hold by up to 141 ps, and the
  repair stopped at the buffer limit (``RSZ-0060`` after 3,008 buffers).
- The tree builder cloned the phase-0 gate. The clone drove the register-port
  clock mux and carried ``test_clk`` itself, because the shift SDC defines
  ``shift_clk0`` only on the original gate::

      Endpoint: u_register_port.request$_DFF_P_ (... clocked by test_clk)
        466.1 ^ clone_1_u_shift_clocks.g_phase[0].u_gate.u_icg/GCLK
        -71.9   slack (VIOLATED)

- The register-port tree reached its flops at about 170 ps at SS, against
  490 ps for the core. In shift mode both run on ``shift_clk0``, so the
  crossings between them missed hold by up to 189 ps at FF.

Fixes
-----

Each SRAM gets a BUFx12 of its own, fed from the input of the nearest leaf
buffer of the core tree. Clones of the phase gates are merged back into their
gate after the tree. The register-port tree is delayed by a chain of BUFx4
until its mean arrival at SS is within 12 ps of the core's (13 buffers, 494.1
against 482.7 ps). The repair then closed both corners::

    [INFO RSZ-0046] Found 893 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2686 hold buffers.
    worst slack max 7.00
    worst slack min 14.86

Two other attempts failed and were dropped. A hold margin of 30 ps found
3,500 endpoints and stopped at the buffer limit after 6,005 buffers. Four
HB4xp67 cells in front of each header, VC and scan input of slices 1 to 3
(for shift-mode hold, below) cost 290 ps of functional setup on those inputs::

    worst slack max -291.21
    [WARNING RSZ-0062] Unable to repair all setup violations.

A repair over both modes in one session (``read_sdc -mode`` and
``define_scene``) ended in a crash of the timer in
``ArrivalVisitor::enqueueRefPinInputDelays`` once the second mode's
``-reference_pin`` input delays were read.

Global route had no overflow. Its repair added 244 hold buffers (154
endpoints) and resized one cell for setup.

==============================  ===============  ==============  ============
Figure, flow estimate           first tree       after fixes     global route
==============================  ===============  ==============  ============
setup WNS (ps)                  +31.1            +7.0            +0.1
hold WNS (ps)                   -155.4           +14.9           +15.0
hold endpoints repaired         956              893             154
hold buffers added              3,008 (stopped)  2,686           244
SRAM clock arrival at SS (ps)   631              with its leaf   with its leaf
==============================  ===============  ==============  ============

Open
----

Shift mode at global route of the run with the clone, timed alone at each
corner, missed hold at the header, VC and scan inputs of slices 1 to 3 by up
to 153 ps at FF and 247 ps at SS. No register of the top runs on
``shift_clk1`` to ``shift_clk3``, so these inputs count from the phase gate's
output, while the slice view puts its internal latency (up to 355 ps at SS)
into the hold constraint. Delay on those inputs costs the same amount of
functional setup, which they lack (above). The flow repairs functional mode
only, so shift-mode hold elsewhere is judged at sign-off.
