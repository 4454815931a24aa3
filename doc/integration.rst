Nonthra-TRC Integration Notes
=============================

One ``trc_top`` macro is placed in each of the router's 16 tiles. It takes
the four ports' flit headers and VC status on its south edge, sends the 32
root flags north to the crossbar allocator, and serves the telemetry
collector and the register master on its east edge. Pins, formats and
registers are defined in the Nonthra-TRC Interface.

Clocks
------

==========  ========  ====================================================
Clock       Rate      Use
==========  ========  ====================================================
clk         1.0 GHz   core, functional mode
reg_clk     100 MHz   register port, asynchronous to ``clk``
test_clk    400 MHz   shift mode only, held low in functional mode
==========  ========  ====================================================

``clk``, ``reg_clk`` and ``test_clk`` must all be stopped low whenever
``test_mode`` or ``scan_en`` changes. The macro switches its internal clock
multiplexers at that moment, and a clock that is high or running would give
a slice an extra or a short edge.

Port timing at the macro's pins, at the slow corner with 3% setup
uncertainty:

==================================  ====================================
Pins                                Budget outside the macro
==================================  ====================================
hdrP_valid, hdrP_desc               450 ps input delay
vcP_occupancy, vcP_stall            500 ps input delay
root_flag                           550 ps output delay
exp_valid, exp_data, exp_last       400 ps output delay
exp_ready                           400 ps input delay
csr_* (on reg_clk)                  4 ns input and output delay
==================================  ====================================

Every pin is characterized with a ``BUFx4`` driver and a 10 fF load.

Resets
------

==========  ===========================  ====================================
Reset       Minimum length               Clocks running
==========  ===========================  ====================================
rst_n       16 ``clk`` cycles            ``clk``
reg_rst_n   4 ``reg_clk`` cycles         ``reg_clk`` and ``clk``
==========  ===========================  ====================================

Both are asynchronous and active low, and each may be asserted alone at any
time. A core reset clears every core register, the FIFO and the tables, so
the register master must rewrite its settings after one. When both are
asserted together, as at power-up and after shift mode, ``rst_n`` must rise
no earlier than ``reg_rst_n``. The first header is accepted four ``clk``
edges after ``rst_n`` is sampled high. The cycle-exact start-up timing is
given in the Nonthra-TRC Interface, section Start-up, time and epochs.

Export collector
----------------

A record is exactly two 64-bit beats, the second with ``exp_last`` high. A
core reset can cut a record after its first beat. The collector must treat
a beat with ``exp_last`` low that follows an accepted beat with ``exp_last``
low as the start of a new record, and discard the earlier beat. The
collector may hold ``exp_ready`` low as long as it needs, and the macro
raises ``exp_valid`` without waiting for it.

Bumps and tile placement
------------------------

The die is 400 x 150 um, 8 x 3 pitches of the 50 um bump grid. Every bump
column carries one rail:

=====  ==================================
Rail   Bump columns (x from the tile origin)
=====  ==================================
VDD    25, 125, 225, 325 um
VSS    75, 175, 275, 375 um
=====  ==================================

The bump rows are at y = 25, 75 and 125 um. A tile must be placed with its
origin 25 um west and 25 um south of a VDD bump, at an x offset from the
other tiles that is a multiple of 100 um and a y offset that is a multiple
of 50 um. It may be placed in R0 or MX, never MY or R180, because a mirror
about the y axis moves the VDD columns onto VSS bumps. Note that MX also
moves the header and VC-status pins to the north side. Placed this way,
every copy sees the same supply pattern, and one IR analysis of the tile
covers all 16.

Scan
----

The macro has 40 scan chains: eight per slice (``scanP_in[k]`` to
``scanP_out[k]``, on the slice's shift clock) and eight for the top's own
logic (``scan_top_in[k]`` to ``scan_top_out[k]``, on ``shift_clk0``). The
chains of a slice have the same length within one flop, and the top's chains
are no longer. The two flops of the shift-clock counter are not on any
chain.

To shift, stop all clocks low, raise ``test_mode`` and then ``scan_en``, and
run ``test_clk`` at up to 400 MHz. Counting the first ``test_clk`` pulse
after ``test_mode`` rose as pulse 1, ``shift_clkN`` takes pulses 4m + N + 1,
so slice N's chains shift on every fourth pulse and the top's chains shift
with slice 0. Each chain input is sampled at the rising edge of its shift
clock, and its output changes after it. The chain lengths and order come
from the flow's scan report of the delivered netlist.

SRAM power for IR analysis
--------------------------

The IR analysis takes the SRAM powers from the estimates of the statement of
work, section Physical requirements.

==================  =========  ============  ==========  ===========
SRAM                Instances  Functional    Shift       Where
==================  =========  ============  ==========  ===========
fakeregfile_128x64  16         1.5 mW each   0.1 mW      slices
fakeram_256x128     2          2.5 mW each   0.1 mW      top, east
fakeram_256x64      1          1.2 mW        0.1 mW      top, east
total               19         30.2 mW       1.9 mW
==================  =========  ============  ==========  ===========

The static drop is limited to 3% of the supply at 1.25 times each mode's
heaviest workload. At the workload's own power the top's grid takes 2.0% to
the slice pins and each slice 0.4%, and the router's grid must deliver the
supply at the bumps within its own budget on top of these.
