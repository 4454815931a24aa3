Nonthra-TRC Integration Notes
=============================

Each of the router's 16 tiles holds one ``trc_top`` macro. It contains the
four ``trc_slice`` partitions in a row along its south edge, each under the
header, VC-status and scan pins of its port, and the shared logic with the
record and log SRAMs at its east end. The root flags leave on the north edge
toward the crossbar allocator, and the export stream and the register port
are on the east edge. The macro routes its signals on M1 to M7 and builds its
power grid up to M9, where the router's bumps land on it. Ports, formats,
registers and the cycle timing at the pins are defined in the Nonthra-TRC
Interface.


Outline and placement
---------------------

=================  =========================================================
Item               Value
=================  =========================================================
Outline            400 x 150 um, origin at the south-west corner
Slices             R0, at x = 3.456 + 81.648 P um, y = 4.32 um, each
                   76.464 x 123.120 um
Signal routing     M1 to M7, pins on M5 (north, south) and M4 (east, west)
Power grid         M1, M2 and M5 to M9, bump connections on M9
Orientations       R0 or MX
=================  =========================================================

The router's bumps stand on a 50 um grid, and each bump column carries one
rail. The tile is placed with its origin 25 um west and 25 um south of a VDD
bump. Between any two tiles the x offset must be a multiple of 100 um and the
y offset a multiple of 50 um, so that each bump column keeps its rail. Every
tile placed this way sees the same supply pattern, and one drop analysis of
the tile covers all 16.

MX keeps the rails, because the bump rows lie symmetrically at y = 25, 75 and
125 um, but it moves the header and VC-status pins to the north side. MY and
R180 put the VDD straps on VSS bumps and must not be used.

The tile leaves no layer free over its outline. M1 to M7 carry its signals
and its grid, and M8 and M9 carry only its grid. Chip signals are routed
around the tile and reach it only at its edge pins.


Pins
----

The 881 signal pins are 0.024 um wide and reach 0.084 um into the outline
from its edge. Positions are pin centres along the edge in the routed layout
of trc_top-08. Within a bus the bit index rises with the position, west to
east and south to north. The pins stand on the routing tracks, so the step
between neighbours alternates between the two values given. The south pins
of port P lie at the x given for port 0 plus 81.648 P um, the pitch of the
slices.

=====  =====  ==============================  ===============================  ============
Edge   Layer  Pins                            Centre (um)                      Step (um)
=====  =====  ==============================  ===============================  ============
south  M5     ``scanP_in[0:7]``               x = 4.668 to 7.740               0.432, 0.480
south  M5     ``hdrP_valid``                  x = 8.604
south  M5     ``hdrP_desc[0:95]``             x = 9.036 to 50.652              0.432, 0.480
south  M5     ``vcP_occupancy[0:47]``         x = 51.084 to 71.676             0.432, 0.480
south  M5     ``vcP_stall[0:7]``              x = 72.108 to 75.180             0.432, 0.480
south  M5     ``scanP_out[0:7]``              x = 75.612 to 78.684             0.432, 0.480
north  M5     ``root_flag[0:15]``             x = 156.78 to 192.78             2.4
north  M5     ``clk``, ``rst_n``,             x = 195.18, 197.58, 199.98,      2.4
              ``test_clk``, ``test_mode``,    202.38, 204.78
              ``scan_en``
north  M5     ``root_flag[16:31]``            x = 207.18 to 243.18             2.4
east   M4     ``exp_ready``, ``exp_valid``,   y = 90.300, 90.684, 91.068       0.384
              ``exp_last``
east   M4     ``exp_data[0:63]``              y = 91.452 to 115.356            0.336, 0.384
east   M4     ``reg_clk``, ``reg_rst_n``,     y = 115.740, 116.124, 116.508,   0.384
              ``csr_req``, ``csr_write``      116.892
east   M4     ``csr_addr[0:15]``              y = 117.276 to 122.940           0.336, 0.384
east   M4     ``csr_wdata[0:31]``             y = 123.324 to 135.084           0.336, 0.384
east   M4     ``csr_ack``                     y = 135.468
east   M4     ``csr_rdata[0:31]``             y = 135.852 to 147.612           0.336, 0.384
west   M4     ``scan_top_in[0:7]``            y = 129.420 to 136.428           0.960, 1.008
west   M4     ``scan_top_out[0:7]``           y = 137.436 to 144.444           0.960, 1.008
=====  =====  ==============================  ===============================  ============

South pins lie at y = 0, north pins at y = 150 um, east pins at x = 400 um
and west pins at x = 0.


Power grid and bumps
--------------------

The tile has 24 bumps, 12 per rail, where its bump columns cross its bump
rows.

=====  =====================  =================  =================================
Rail   Bump columns x (um)    Bump rows y (um)   M8 straps, centre y (um)
=====  =====================  =================  =================================
VDD    25, 125, 225, 325      25, 75, 125        3.08 + 6k, k = 0 to 24
VSS    75, 175, 275, 375      25, 75, 125        6.08 + 6k, k = 0 to 23
=====  =====================  =================  =================================

=====  ==========  =========  ============================================================
Layer  Direction   Width      Straps
=====  ==========  =========  ============================================================
M7     vertical    0.544 um   over the whole die, slices included, 4.32 um pitch per rail
M8     horizontal  2.0 um     across the whole die, VDD and VSS 1.0 um apart, 6.0 um pitch
                              per rail
M9     vertical    2.0 um     15 under each bump column of its rail, centres from x - 21
                              to x + 21 um at 3.0 um pitch, from y = 2.08 to 148.08 um
                              (VDD) and 5.08 to 145.08 um (VSS)
=====  ==========  =========  ============================================================

The deck allows no M9 shape wider than 2 um, so the tile has no bump pad.
Each bump lands on the five M9 straps of its column under its 16 um
footprint, with centres at x - 6, x - 3, x, x + 3 and x + 6 um. Each of those
straps carries a pin of the rail, 2 x 16 um and centred on the bump row, so
each rail has five pin shapes per bump and 60 in all. The drop
analysis takes ideal supplies at nine points of each bump, on the centre
lines of its middle three straps.


Clocks and modes
----------------

==========  ========  ======  ==================================================
Clock       Rate      Modes   Use
==========  ========  ======  ==================================================
clk         1.0 GHz   func    core, held low in shift mode
reg_clk     100 MHz   func    register port, asynchronous to ``clk``, held low
                              in shift mode
test_clk    400 MHz   shift   source of the four shift phases, held low in
                              functional mode
==========  ========  ======  ==================================================

The tile makes the four shift phases itself from ``test_clk`` (Nonthra-TRC
Specification, section Shift clocks). Each runs at 100 MHz and is high for
the high time of one ``test_clk`` pulse. The rise times below count from
the rise of ``shift_clk0``, and pulse 1 is the first ``test_clk`` pulse
after ``test_mode`` rises.

============  =======  ====================  =======================================
Phase         Rises    ``test_clk`` pulses   Clocks in shift mode
============  =======  ====================  =======================================
shift_clk0    0        1, 5, 9, ...          slice 0, the top's core and register
                                             port, the top's eight chains
shift_clk1    2.5 ns   2, 6, 10, ...         slice 1
shift_clk2    5.0 ns   3, 7, 11, ...         slice 2
shift_clk3    7.5 ns   4, 8, 12, ...         slice 3
============  =======  ====================  =======================================

The six clock multiplexers switch only while both their inputs are low
(Nonthra-TRC Specification, section Clock multiplexers), and ``scan_en``
changes only while the clocks are stopped, so the modes are changed in this
order:

1. Stop ``clk``, ``reg_clk`` and ``test_clk`` low.
2. Raise ``test_mode``, then ``scan_en``.
3. Run ``test_clk`` at up to 400 MHz, with ``clk`` and ``reg_clk`` held low.
4. To leave shift mode, stop ``test_clk`` low, and lower ``scan_en`` and
   ``test_mode`` while every clock is still stopped.
5. Start ``clk`` and ``reg_clk`` and apply both resets as below.

Resets
~~~~~~

==============  ========================  ==================================
Reset           Minimum length            Clocks running during the reset
==============  ========================  ==================================
``rst_n``       16 ``clk`` cycles         ``clk``
``reg_rst_n``   4 ``reg_clk`` cycles      ``reg_clk`` and ``clk``
==============  ========================  ==================================

Both resets are asynchronous and active low and are synchronized inside the
tile, and each may be asserted alone at any time. When both are asserted
together, at power-up and after every return from shift mode, ``rst_n`` must
rise no earlier than ``reg_rst_n``. The lengths are derived in the
Nonthra-TRC Specification, section Resets, and the behaviour at the pins
after each reset is given in the Nonthra-TRC Interface, sections Start-up,
time and epochs and Resets at the register port.


Port timing
-----------

The budgets are the delays outside the tile, counted from the mean clock
arrival at the registers of the tile on that clock. Every port has a minimum
delay of 0 ps and is timed with a ``BUFx4`` driver and a 10 fF load, with 5%
OCV, setup uncertainty of 3% of each period and 8 ps of hold uncertainty.
The functional budgets are the targets of the specification. The targets give no
budget for the scan ports or for shift mode, so the tile takes a tenth of the
``clk`` period for the scan ports in functional mode and a fifth of the phase
period for every port in shift mode.

=====  ================  ===================================================  ======  ======
Mode   Clock             Ports                                                Input   Output
=====  ================  ===================================================  ======  ======
func   ``clk``           ``hdrP_valid``, ``hdrP_desc``                        450 ps
func   ``clk``           ``vcP_occupancy``, ``vcP_stall``                     500 ps
func   ``clk``           ``root_flag``                                                550 ps
func   ``clk``           ``exp_valid``, ``exp_data``, ``exp_last``                    400 ps
func   ``clk``           ``exp_ready``                                        400 ps
func   ``reg_clk``       ``csr_req``, ``csr_write``, ``csr_addr``,            4 ns
                         ``csr_wdata``
func   ``reg_clk``       ``csr_ack``, ``csr_rdata``                                   4 ns
func   ``clk``           ``scanP_in``, ``scanP_out``, ``scan_top_in``,        100 ps  100 ps
                         ``scan_top_out``
shift  ``shift_clkP``    ``scanP_in``, ``scanP_out``                          2 ns    2 ns
shift  ``shift_clk0``    ``scan_top_in``, ``scan_top_out``                    2 ns    2 ns
shift  ``shift_clk0``    ``exp_ready``, ``csr_req``, ``csr_write``,           2 ns
                         ``csr_addr``, ``csr_wdata``
shift  ``shift_clk0``    ``root_flag``, ``exp_valid``, ``exp_data``,                  2 ns
                         ``exp_last``, ``csr_ack``, ``csr_rdata``
=====  ================  ===================================================  ======  ======

``rst_n`` and ``reg_rst_n`` are asynchronous. Only their delay into the first
synchronizer stage is bounded, to 1 ns in functional mode and 2.5 ns in shift
mode, and they have no hold check. In shift mode the header and VC-status
inputs reach no capturing flop, so they are asynchronous there, bounded to
10 ns and without a hold check.

Slice views and SRAM models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top times each slice through a Liberty timing model written from the
routed slice with propagated clocks and its extracted parasitics, so every
arc carries the clock latency inside the slice. There is one model per corner
(slow, fast and typical), and one timing session loads one corner. The top's
tree balances each slice against the mean latency of the registers in the
slice (236.5 ps at SS, 176.7 ps at TT and 142.6 ps at FF in the views of
trc_slice-12 and trc_slice-13), and not against each register.

Views written before trc_slice-12 were timed without the slice's wires: the
session extracted the parasitics into the database but did not read them
into the timer. They gave a mean latency of 104.3 ps at FF, and hold arcs up
to about 45 ps short on inputs behind the slice's clock gates; flat timing
of trc_top-14 found one such path 6.6 ps short of hold at FF where the top's
sign-off, on those views, read +52 ps. Views from older builds must not be
used.

The views' arcs are single values taken at an ideal input edge, so a slow
edge at a slice pin costs the slice's first cells time that the top does not
see: flat timing of trc_top-16 missed setup by 28.0 ps at SS on slice 0's
unregistered ``rec_ready`` input, which the top drove at 96 ps of slew. From
trc_slice-13 every data input of the slice's views carries a
``max_transition`` of 40 ps at each corner, and the top is held to it by its
repairs and its sign-off; the top's build also keeps 25 ps more setup into
each slice than its sign-off constraints ask for (specification, section
Boundary input slew). A parent that drives a slice input more slowly than
40 ps breaks the views' assumptions and must time the boundary flat.

Flat timing of trc_slice-15 and trc_top-19 (the release build), on the final
netlists with both extractions, passes: functional setup +30.9 ps at SS on
the top's own register core, functional hold +10.0 ps at FF, shift-mode hold
+30.5 ps at SS and +10.0 ps at FF, with every loaded net annotated.

The Liberty views of the tile are written in the same way, from its
functional constraints alone. A chip-level analysis therefore sees one
latency per clock and corner, and does not see shift mode.

The SRAMs have typical views only. Every constraint set gives them twice the
OCV derate, 10% each way, at every corner, so their timing at SS and FF is an
estimate.


Scan chains
-----------

The tile has 40 chains, eight per slice on the slice's phase and eight for
the top's own flops on ``shift_clk0``, and all of them shift together. Every
flop except the two flops of the shift-clock counter is on a chain. The
ASAP7 scan flop (``SDFH``) has only an inverted output, which drives the
next flop's scan input, so a chain inverts at each flop. A bit applied at a
scan input is held inverted k - 1 times in the k-th flop of its chain, and
leaves at the scan output inverted once per flop, so a chain of odd length
returns the complement of the bits shifted in.

The n flops of a level are spread over its eight chains so that chains 0 to
(n mod 8) - 1 hold floor(n / 8) + 1 flops and the others floor(n / 8). In
release 2.0 each slice has 5,422 flops on its chains, 5,398 of the function
and 24 spare flops, three on each chain. The top has 2,601 of its own, 2,516
on the core tree (12 of them spare) and 85 on the register-port tree (run
record spares-01, from placement).

=============================================  ==============  ===============================  ==================================
Chains                                         Clock           Flops per chain                  Lockup latch
=============================================  ==============  ===============================  ==================================
``scanP_in[0:5]`` to ``scanP_out[0:5]``        ``shift_clkP``  678, slice flops by placement    ``scan_lockup_P_k`` at the input
``scanP_in[6:7]`` to ``scanP_out[6:7]``        ``shift_clkP``  677, slice flops by placement    ``scan_lockup_P_k`` at the input
``scan_top_in[0]`` to ``scan_top_out[0]``      ``shift_clk0``  326 of the core tree             none
``scan_top_in[1:6]`` to ``scan_top_out[1:6]``  ``shift_clk0``  325 of the core tree             none
``scan_top_in[7]`` to ``scan_top_out[7]``      ``shift_clk0``  325, the 85 of the register      ``scan_lockup_top`` after the last
                                                               port and then 240 of the core    register-port flop
                                                               tree
=============================================  ==============  ===============================  ==================================

The top's chains take the flops of each tree together, in clock net and name
order, so only chain 7 passes from one tree to the other. The register
port's flops open that chain, because ``scan_top_out[7]`` is timed on ``clk``
in the functional mode and leaves from a core flop. Each lockup latch is a
``DLLx1``, open while its clock is low, and none adds a shift cycle.

* ``scan_lockup_top`` is clocked with the last register-port flop. It holds
  that flop's bit through the high time of ``shift_clk0``, so the next core
  flop takes it even if its tree clocks it later.
* ``scan_lockup_P_k`` stands at the top between ``scanP_in[k]`` and the
  slice, clocked by the output of the phase P gate ahead of the slice's clock
  multiplexer. It holds the bit through the high time of ``shift_clkP``, so
  the first flop of the slice, clocked about 300 ps after the gate, takes the
  bit that was at the pin before the phase edge. An ``AO22`` beside it,
  selected by ``test_mode``, passes the port straight to the slice in the
  functional mode and the latch's output in the test modes.

Each scan input is sampled at the rising edge of its phase and each
scan output changes after it (Nonthra-TRC Interface, section Shift mode).
At 100 MHz per phase a full load of the 678-flop chains takes 678 periods of
each phase, or 6.78 us, and ends with ``test_clk`` pulse 2,712.

Spare cells and revision number
-------------------------------

Both levels carry spare cells for later changes of the function in metal
alone, 24 groups in each slice and 12 in the top. A group contains two
``NAND2x1``, two ``NOR2x1``, two ``INVx1``, one ``BUFx2``, one ``AOI22x1``, one
``XOR2x1``, one ``SDFHx1`` scan flop and one ``TIELOx1``. The gate inputs are
tied low by the group's tie cell and their outputs are open. The spare flop
has D tied low, is clocked from the nearest ungated leaf of its level's tree
and is on a scan chain, so a spare flop that a metal change puts into the
function is already scanned. The groups stand on a grid of about 17.6 um in a
slice and 33.8 um in the top, none over a slice or an SRAM. ``make handoff``
lists every spare cell with its master and its lower-left corner in
``build/handoff/LEVEL/LEVEL_spares.csv``.

The low byte of ``ID`` is the revision number (Nonthra-TRC Interface,
section Register map). Each of its eight bits has a TIEHI and a TIELO cell
that abut in one row, fixed at x 388.854 um, y 140.670 um (bit 0) to 142.560
um (bit 7), one bit a row. A metal-only release sets a bit by moving its
connection on M1 and M2 from one cell of the pair to the other.


Power and static drop
---------------------

Power is taken at TT over the testbench's heaviest workload of each mode
(Nonthra-TRC Specification, section Power). The analysis of the top counts
each slice with the power of its own run.

=====  ===========  ================  ==================  ==============================
Mode   Tile         Tile at 1.25 x    16 tiles at 1.25 x  Run
=====  ===========  ================  ==================  ==============================
func   139.5 mW     174.3 mW          2.79 W              trc_top-19, slices
                                                          4 x 32.22 mW of trc_slice-15
shift  28.1 mW      35.1 mW           0.56 W              trc_top-19 shift variant,
                                                          slices 4 x 6.21 mW of
                                                          trc_slice-15 shift variant
=====  ===========  ================  ==================  ==============================

A shift variant is the shift-mode power and drop run of sign-off on the
layout of the named run.

The specification allows 3% of static drop per rail at 1.25 times each
mode's power, or 2.4% at the workload's own power. The tile shares it as
0.4% inside the slice and 2.0% in the top's grid down to the slice pins. Drop
is given in percent of the 0.7 V supply at TT. The sums add the worst points
of both levels, which need not coincide. Every figure assumes ideal supplies
at the bumps, so the drop in the bumps, package and grid of the chip comes on
top of the 3% of the tile.

==================  =====  ========  ========  ======  ===========================
Level               Mode   VDD       VSS       Share   Run
==================  =====  ========  ========  ======  ===========================
slice               func   0.289%    0.329%    0.4%    trc_slice-15
slice               shift  0.040%    0.042%    0.4%    trc_slice-15 shift variant
top grid            func   1.363%    1.827%    2.0%    trc_top-19
top grid            shift  0.268%    0.352%    2.0%    trc_top-19 shift variant
sum at 1.25 x       func   2.06%     2.70%     3%      from the rows above
sum at 1.25 x       shift  0.39%     0.49%     3%      from the rows above
==================  =====  ========  ========  ======  ===========================

The worst top point on VSS is at slice 0 (12.8 mV in function) and on VDD at
slice 3. The maps of both rails in both modes are in ``runs/ir/``, named
``LEVEL_MODE_RAIL.png`` (for example ``trc_top_shift_VDD.png``). The maps
of the top show each slice as one load at its centre.

.. figure:: ../runs/ir/trc_top_func_VSS.png

   Static drop of the top's grid on VSS, functional workload (trc_top-19).

.. figure:: ../runs/ir/trc_top_shift_VSS.png

   Static drop of the top's grid on VSS, shift workload (trc_top-19 shift
   variant).


Estimates
---------

Every SRAM has a typical view only, so its timing at SS and FF (see Slice
views and SRAM models) and its power are estimates, and the power and drop
figures above rest on them. In function the analysis takes each SRAM's
Liberty power at TT, which is above the estimate of the specification for
every type. In shift it adds the estimated 0.1 mW to the Liberty power of
each SRAM (clock-pin energy and leakage). Figures are per SRAM except in the
last row, and come from trc_slice-10, trc_top-08 and their shift variants.

==================  =====  ======================  ==============  ===================  ================
SRAM                Count  Specification,          Used in func    Used in shift        Where
                           func / shift
==================  =====  ======================  ==============  ===================  ================
fakeregfile_128x64  16     1.5 / 0.1 mW            5.51 mW         0.67 + 0.1 mW        slices
fakeram_256x128     2      2.5 / 0.1 mW            2.82 mW         0.40 + 0.1 mW        top, east end
fakeram_256x64      1      1.2 / 0.1 mW            2.82 mW         0.40 + 0.1 mW        top, east end
tile                19     30.2 / 1.9 mW           96.6 mW         13.8 mW
==================  =====  ======================  ==============  ===================  ================

The SRAMs take 96.6 mW of the 139.5 mW of the tile in function, so the power
and drop of the tile follow their views more than any other input.



Hand-off views
--------------


``make handoff`` writes the views that chip integration takes for both levels
and reads each one back. They are written from each level's final database
(``build/LEVEL/final.odb``) into ``build/handoff/LEVEL/``, and
``make handoff-trc_slice`` or ``make handoff-trc_top`` does one level. The top's
timing models are written against the slice's hand-off models, so the
slice's views are made first. ``HANDOFF_DIR`` and ``HANDOFF_BUILD`` (default
``build/handoff`` and ``build``) move the output and the folder of final
databases. The views are build output, and none of them is committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout of the level, the top's with the slice's layout merged in (the SRAM models are empty)
   * - ``LEVEL.lef``
     - abstract with the outline, the pins and the obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS, TT and FF in functional mode, with the clock tree propagated
   * - ``LEVEL.v``
     - final netlist with the scan chains and lockup latches, without fill, tap and decap cells
   * - ``LEVEL.spef``
     - parasitics extracted from the routed layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``LEVEL_latency_CORNER.txt``
     - mean clock latency of the level's registers from its clock pin, in ps
   * - ``LEVEL_spares.csv``
     - every spare cell of the level with its master and the lower-left corner of its place, in um


Each timing model is written in a session that has loaded only its own
corner, because with several corners loaded the fast model takes the slow
clock-to-output and would hide hold misses at the top. The models are made
from the functional constraints without their ``set_driving_cell``, which the
model would otherwise count into every arc. They describe the functional mode
only, so shift-mode timing across the boundary is taken from the netlist, the
SPEF and ``LEVEL_shift.sdc``. ASAP7 has one set of extraction rules, so each
level has one extraction corner and one SPEF, ``LEVEL.spef``, which serves SS,
TT and FF alike.

Every view is read back by the tool that consumes it: the GDS by KLayout, the
LEF by OpenROAD, each timing model by OpenSTA, and the netlist by OpenSTA
linked against the kit's SS Liberty and the macros' models, with the SPEF and
each mode's SDC read onto it. The readback prints one PASS or FAIL line per
view and ends with ``HANDOFF PASS LEVEL`` or ``HANDOFF FAIL LEVEL``, and a
missing, empty, unreadable or incomplete view fails the target. Only drivers
without wire may stay unannotated (inputs that no cell reads, and the outputs
of the clock tree's dummy loads), and they are listed in
``build/handoff/work/LEVEL/readback/unannotated.txt``.
``scripts/handoff/fault.sh`` shows the readback failing on damaged views.


Release 1.1
-----------

Release 1.1 adds the register ``EXPORT_PEAK`` to the top by a functional ECO
on the routed top of release 1.0 (Nonthra-TRC Interface, sections Register
map and Peak FIFO level). The slice is unchanged, and so are the top's pins,
their order and shapes, its outline, its bumps and its power grid, which the
ECO's sign-off compares with release 1.0.

==========================  ==============================  ===============================================
Item                        Release 1.0                     Release 1.1
==========================  ==============================  ===============================================
Register 0x0034             unmapped, reads 0               ``EXPORT_PEAK``, read-only, reset 0
``ID``                      0x54524301                      0x54524301, so software cannot tell the
                                                            releases apart by it
Top flops on chains         2,577                           2,587
``scan_top_in[7]`` chain    322 flops: 85 of the register   332 flops: 85 of the register port, then
                            port, then 237 core flops       ``scan_lockup_top`` and 247 core flops
Other top chains            323 (chain 0) and 322           unchanged
Hand-off views of the top   ``build/handoff/trc_top/``      ``build/handoff/export_peak/trc_top/``
==========================  ==============================  ===============================================

The ten new flops are scan flops on ``shift_clk0`` in shift mode, placed
between two timestamp flops of chain 7, so a full load of the top's chains
still takes fewer shift cycles than a slice chain. The tile's power stays at
139.5 mW in function and 28.1 mW in shift, and the static drop of the top's
grid at 1.827% and 0.352% (run trc_top_export_peak-02, the release run of
1.1). The worst functional setup slack at SS falls from +30.9 to +26.4 ps,
and hold is unchanged. The north-edge output ``root_flag[0]`` keeps +65.5 ps
of its budget at SS, against +181.4 in release 1.0, since a new read
multiplexer cell loads the flag's first inverter (run record
trc_top_export_peak-02, section Where the ECO lost setup).

Release 2.0
-----------

Release 2.0 rebuilds both levels from the source as the base for tape-out.
The outline, the pins with their order and shapes, the bumps and power grid,
the SRAMs, the clocks, the modes and the port budgets are those of release
1.x, so the tile keeps its place in the chip's floorplan. Integration sees
two changes, the ``ID`` value and the start-up latency after a core reset.

==================================  ====================  ====================
Item                                Release 1.x           Release 2.0
==================================  ====================  ====================
``ID``                              0x54524301            0x54524320
first edge at which the core        R+3                   R+5
accepts a request
first header accepted               sampled at R+4        sampled at R+5
==================================  ====================  ====================

R is the first edge at which ``rst_n`` is sampled high again (Nonthra-TRC
Interface, section Start-up, time and epochs). Headers are thus ignored for
one cycle more than in release 1.x, and a register request held through a
core reset is accepted two edges later. The ``time_now`` that a header
carries keeps its relation to the timestamp, so the first accepted header
carries 1 where it carried 0. The low byte of ``ID`` is now a revision
number, with base releases in bits 7:4 and metal releases in bits 3:0, so
software can tell release 2.0 and any later metal release apart from
release 1.x. The minimum reset lengths and the order of the two resets are
unchanged.

``EXPORT_PEAK`` keeps its address and function of release 1.1 and is built
from the source instead of an ECO. Like every register-core register it
follows the later start-up, and its first interval after a core reset starts
at R+4 (Nonthra-TRC Interface, section Peak FIFO level). The hand-off views of the top
are in ``build/handoff/trc_top/`` again. Release 1.1 stays buildable from its
release commit da1c28d.

Inside the tile the slice's reset passes through a reset register for each
unit group, the register core has a reset window of its own, the revision
bits are tie pairs that a metal release can reconnect, and spare cells are
placed at both levels (Nonthra-TRC Specification, sections Core reset, ID
register and revision bits, and Spare cells). None of these changes a port.
The scan chains grow by the spare flops, the slices' reset registers and the
top's ``EXPORT_PEAK`` flops, so a test program takes the chain lengths of
release 2.0 from the chain map of its build.

Release 2.1
-----------

Release 2.1 changes the top in metal alone on the final top database of
release 2.0. The slice and its views are those of release 2.0, and so are
the top's pins, their order and shapes, the outline, the bumps, the LEF and
the timing views. Integration sees two changes, both at the registers.

==================  ===============================  ===============================
Item                Release 2.0                      Release 2.1
==================  ===============================  ===============================
``ID``              0x54524320                       0x54524321
``LOG_STATUS[8]``   set by the first wrap of the     set by a wrap, cleared by a
                    event log, cleared only by a     ``LOG_STATUS`` read or a core
                    core reset                       reset
==================  ===============================  ===============================

The revision byte 0x21 is base release 2 with its first metal release.
Software can now see each wrap of the event log, where release 2.0
reported only the first after a core reset. A read clears the flag only
when the register core serves it, and a wrap in the cycle of the read keeps
it set. A register-port reset that cuts off a served ``LOG_STATUS`` read
loses the wrap that it reported, as it loses the value of an
``EXPORT_PEAK`` read (Nonthra-TRC Interface, sections Log wrap flag and
Peak FIFO level). Software written for release 2.0 that reads
``LOG_STATUS`` more than once and relies on the flag staying set must keep
its own copy of the flag.

``make handoff-log-wrap-clear`` writes the hand-off of release 2.1 to
``build/handoff/log_wrap_clear/``. Its ``trc_top_spares.csv`` marks the nine
spare cells that the change uses (column ``used``), so that a later metal
release starts from the cells still free.

Sign-off status
---------------

===========================  ======================  ==============  ======================================================
Level                        Run                     Verdict         Open items
===========================  ======================  ==============  ======================================================
trc_slice                    trc_slice-15, -16       SIGNOFF PASS    none, in the functional configuration and the shift
                                                                     variant; ``signoff run --release`` passes in both
                                                                     (trc_slice-15)
trc_top, release 1.0         trc_top-19, -20         SIGNOFF PASS    none, in both configurations; ``signoff run
                                                                     --release`` passes in both (trc_top-19); flat timing
                                                                     across both levels passes
trc_top, release 1.1 (ECO)   trc_top_export_peak-02  SIGNOFF PASS    none, in both configurations; ``signoff run
                                                                     --release`` passes in both; flat timing with the
                                                                     slice passes
===========================  ======================  ==============  ======================================================

Release 1.1 is commit da1c28d: one ``make signoff`` from a clean checkout
rebuilt release 1.0 unchanged (trc_slice-16 and trc_top-20 equal release
1.0's build, stage by stage) and built and signed off the ECO
(trc_top_export_peak-02).

Release 2.0 at commit 5954e2b (runs trc_slice-19 and trc_top-24):

===========================  ======================  ==============  ======================================================
Level                        Run                     Verdict         Open items
===========================  ======================  ==============  ======================================================
trc_slice                    trc_slice-19            SIGNOFF PASS    none, in the functional configuration and the shift
                                                                     variant; ``signoff run --release``: SIGNOFF PASS in both
trc_top                      trc_top-24              SIGNOFF PASS    none, in both configurations; ``signoff run
                                                                     --release``: SIGNOFF PASS in both; flat timing across both
                                                                     levels passes
===========================  ======================  ==============  ======================================================

The hand-off LEFs of release 2.0 equal release 1.1's in outline, pin names,
pin shapes and pin order (337 slice pins, 883 top pins; run trc_top-24).
