Nonthra-TRC Specification
=========================

Nonthra-TRC is a flow telemetry and congestion-root tracer for one four-port
tile of an HPC router, built in ASAP7 at 1.0 GHz. The router has 64 ports in
16 tiles and each tile carries one tracer, so the macro is placed 16 times
and its area is paid 16 times over.

The design has two levels. The port slice ``trc_slice`` is hardened once and
placed four times. It hashes every flit header into a count-min sketch,
keeps a table of heavy hitters, filters its port's VC status and samples
one header in N into a path record. The top ``trc_top`` holds the four
slices and the shared logic: the root detector, the record FIFO and export
stream, the event log, the time base and the register port.

=========  ==========================================================  =============  ==============================
Level      Contents                                                    Planned cells  SRAMs
=========  ==========================================================  =============  ==============================
trc_slice  input registers, 4 hash units, 4 sketch rows, minimum,      24,000         4 x fakeregfile_128x64
           heavy-hitter table, VC monitor, sampler and record queue,
           slice registers
trc_top    4 x trc_slice, time base, record arbiter and FIFO, export,  16,000 own     2 x fakeram_256x128,
           root detector, event log, register port, clock and reset                   1 x fakeram_256x64
           logic
=========  ==========================================================  =============  ==============================

The tile has about 112,000 cells and 19 SRAMs. Ports, formats, registers and
the cycle timing seen at the pins are defined in the Nonthra-TRC Interface.
This document describes how the units produce them, and derives the clocks,
resets, scan, spare cells, floorplan, power grid and budgets.

The heavy-hitter depth ``HH_ENTRIES`` is the slice's sizing parameter
(accepted range 8 to 24). It was set after the first synthesis to 18, which
brings the slice nearest 24,000 cells (23,961 cells in flat synthesis at the
slow corner, against 22,274 with 16 entries and 24,494 with 20), and the top
never overrides it.


Port slice
----------

Input registers
~~~~~~~~~~~~~~~

The slice registers ``hdr_valid``, ``hdr_desc[66:0]``, ``vc_occupancy`` and
``vc_stall`` at its south pins, and ``time_now``, ``epoch_now``,
``epoch_roll`` and the register bus at its north pins, all at the same edge.
The edge that captures a header is edge 0 of that header, and the header
keeps the time and epoch bit captured with it through the pipeline.
``hdr_desc[95:67]`` is not read.

Hash functions
~~~~~~~~~~~~~~

Each of the four sketch rows j has its own H3 hash of the 64-bit key K. Row j
has a constant matrix of 64 nine-bit rows q(j, 0) to q(j, 63), and

    h(j, K) = XOR of q(j, i) over every bit i at which K[i] = 1.

The constants come from the 32-bit xorshift generator
x = x ^ (x << 13), x = x ^ (x >> 17), x = x ^ (x << 5), all modulo 2^32.
Row j starts from the seed x = 0x9E3779B9 * (j + 1) modulo 2^32, and
q(j, i) is bits 8:0 of x after i + 1 steps. The RTL and the model each
compute the matrices from this definition. Each matrix has rank 9, so every
index is reachable. The following values check an implementation.

=====================  ======  ======  ======  ======
Key                    h(0)    h(1)    h(2)    h(3)
=====================  ======  ======  ======  ======
0x0000000000000001     0x019   0x032   0x1EA   0x064
0x8000000000000000     0x0C0   0x1E9   0x1F8   0x0B7
0x0123456789ABCDEF     0x143   0x0B9   0x1E5   0x18E
0xFFFFFFFFFFFFFFFF     0x097   0x171   0x1EE   0x06D
=====================  ======  ======  ======  ======

The nine-bit index selects word h[8:2] of the row's SRAM and lane h[1:0]
within it.

Sketch rows
~~~~~~~~~~~

Each row is a ``fakeregfile_128x64`` behind the ``sketch_ram`` wrapper, with
128 words of four 16-bit lanes. Lane n occupies bits 16n+15 to 16n and holds
``{epoch, count[14:0]}``. The design never relies on what a read returns when
the same word is written at the same edge. Every write rewrites the whole
word, so ``wmask_in`` is tied high. Each lane is written as it reads, so a
lane that reads as zero is written as zero, the addressed lane is
incremented with saturation at 32767, and every lane takes the flit's epoch
bit.

A flit reads its word at edge 2 and writes it at edge 5. The three flits
ahead of it write at its edges 2, 3 and 4, so in cycle 3 the flit compares
its word address with theirs. Their new words sit in the new-word register
and two registers behind it, and the youngest match replaces the SRAM word.
The word-address compares are made in cycle 1 and registered, so only the
select reaches cycle 3.

The epoch bit alone aliases, because a word that no flit writes for a whole
epoch looks current again two rolls later. Each row therefore keeps two
flags per word in flops: ``touched`` (written in the current epoch) and
``stale`` (its contents are not from the previous or the current epoch). At
every edge the flags of each word change by these rules, in order of
priority.

1. Reset sets every ``stale`` and clears every ``touched``, since the SRAM
   holds arbitrary data after power-up.
2. A write whose epoch bit equals the slice's ``epoch_now`` in the cycle
   before the edge sets ``touched`` and clears ``stale``.
3. A write whose epoch bit differs from it (a flit of the old epoch landing
   at or after the roll edge) clears ``stale`` and leaves ``touched`` alone.
   At the roll edge this takes priority over rule 4 for that word.
4. At the roll edge (the edge that ends the cycle in which the slice's
   ``epoch_roll`` register is high) every ``stale`` takes the inverse of
   ``touched`` and every ``touched`` clears.

A write of the current epoch never lands on a roll edge, because a flit of
the new epoch writes no earlier than four edges after the roll edge. A write
of the old epoch must not set ``touched``, because the word would then count
as current in the next epoch while its lanes carry the older epoch bit.

A lane read from the SRAM counts as zero when its epoch bit differs from the
flit's or its word is stale. The flags are read in cycle 2 and registered
with the read data. Any snapshot taken after edge 1 and before edge 4 gives
the same answer, because a write to the same word at edges 2 to 4 is
forwarded and the flags are then not used. A forwarded word is judged by
its epoch bits alone, since the flags lag the three writes in flight. With
the epoch length held at 16 cycles or more, no flit sees two rolls between
its capture and its last update.

Minimum and heavy-hitter table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The minimum of the four new counts is the flit's estimate E, computed in
cycle 4 and registered at edge 5. The heavy-hitter table holds
``HH_ENTRIES`` entries of ``{valid, epoch, key[63:0], count[14:0]}`` in flops.
It is looked up and updated in cycle 5 and written at edge 6, and the rule
(including ties, free entries and the clearing at each roll) is defined in
the Nonthra-TRC Interface, section Heavy-hitter table. The lookup uses the
table as written at edge 5, so the table is a one-cycle loop like the
sketch rows. An entry of the previous epoch stays readable but counts as
free, and at each roll the entries older than the previous epoch are
cleared.

VC monitor
~~~~~~~~~~

For each VC the monitor keeps two filters, one on the raw backed-up
condition (occupancy at or above ``OCC_THRESHOLD``) and one on the raw stall
bit. Each filter has a state bit and a 16-bit counter. In a cycle in which
the raw value equals the state, the counter clears. Otherwise, if the
counter is at ``FILTER_CYCLES`` - 1 or more, the state takes the raw value
and the counter clears, and if not, the counter increments. The state bits
drive ``cong_backed_up`` and ``cong_stalled`` from registers at the north
pins.

Sampler and record queue
~~~~~~~~~~~~~~~~~~~~~~~~

A 16-bit interval counter runs over valid headers. A valid header in cycle 0
is sampled when the counter is at N - 1 or more, and the counter then clears,
otherwise it increments. ``FLIT_COUNT`` and ``SAMPLE_COUNT`` increment at
edge 1 and the sample's sequence number is ``SAMPLE_COUNT[4:0]`` before that
increment. The sample flag travels down the pipeline with the flit. In cycle
5 the record is formed from the fields carried with the flit and its
estimate, and pushed into the two-entry record queue at edge 6, or dropped
with ``DROP_COUNT`` incremented if the queue is full. The queue's head record
is sent over the link as four beats, and leaves the queue when its last beat
moves. The record format and the link framing are given in the Nonthra-TRC
Interface, section Path record.

Slice registers
~~~~~~~~~~~~~~~

The register bus inputs are registered at the north pins. A request sampled
at edge e is decoded in cycle e. A write loads its register at edge e+1. A
read selects its value in cycle e, registers it at edge e+1 and moves it to
the ``cfg_rdata`` output register at edge e+2. A read of ``HH_STATE(i)`` loads
the 81-bit entry into the slice's holding register at edge e+1, so the key
words read later belong to the same snapshot.

Slice pipeline
~~~~~~~~~~~~~~

Cycle n is the cycle after edge n of the flit.

=====  ====================================================================================  ===========
Cycle  Work                                                                                  Registered
=====  ====================================================================================  ===========
c0     sampler decision, four H3 hashes of the key                                           edge 1
c1     word address to each row's read port, word-address compares with the flits ahead      edge 2
c2     SRAM read (data 218 ps after edge 2), stale flag of the word, youngest match found     edge 3
c3     forward select, lane select, epoch and stale check, saturating increment, new word    edge 4
c4     write port takes the new word and the flags update (both at edge 5), minimum of four  edge 5
c5     heavy-hitter lookup and update, record formed and queued                              edge 6
=====  ====================================================================================  ===========

A flit's counters are written at edge 5, inside the limit of 7 cycles. The
loop from one flit's new word to the next flit's increment closes in cycle 3
alone.

Throughput
~~~~~~~~~~

Each slice takes one header per cycle with no stall, so the tile takes four
headers per cycle. The export stream sends one record every two cycles while
``exp_ready`` is high. The testbench's workload run drives every port every
cycle with random keys and prints ``FIGURE headers_per_cycle``, which must be
at least 4.0, and its backlog run prints ``FIGURE export_records_per_cycle``,
which must be at least 0.5. The workload run also gives the activity for the
power analysis.


Top
---

Time base
~~~~~~~~~

The time base holds the 48-bit timestamp, the 32-bit epoch cycle counter,
``EPOCH_COUNT``, ``epoch_now`` and ``epoch_roll``, updated by the rules in the
Nonthra-TRC Interface, section Start-up, time and epochs.
``timestamp[31:0]``, ``epoch_now`` and ``epoch_roll`` are copied at every edge
into one distribution register stage, which drives all slices. The stage is
built as one copy above each slice, so all copies carry the same value in
the same cycle.

Record arbiter and FIFO
~~~~~~~~~~~~~~~~~~~~~~~

Each slice link ends in its own 128-bit holding register in the strip above
that slice. ``rec_ready`` is a register. It falls at the edge at which a last
beat moves and rises again at the edge that writes that record into the
FIFO. A round-robin arbiter writes one complete record per cycle into the
FIFO.

The FIFO holds 512 records in the two ``fakeram_256x128`` banks. Record w of
the write sequence goes to bank w[0] at address w[8:1], so consecutive
records alternate banks. Because the banks are single-port, a write has
priority over a read of the same bank. A two-record prefetch buffer reads
ahead of the export stream. The write rate is at most 0.25 records per cycle
on average (four slices at N = 16) and at most one per cycle in a burst, and
writes alternate banks, so each bank has a free cycle at least every other
cycle. A read of one record every two cycles therefore always finds its bank
free within two cycles, and the prefetch buffer keeps the stream at one
record per two cycles. When the FIFO holds 512 records the arbiter stops
writing, and the slices then drop and count.

The FIFO write bus runs east through the strip above the slices, and each
holding register joins it through a 2:1 multiplexer above its slice, so only
one 128-bit bus crosses the strip.

Export
~~~~~~

The output registers hold one 64-bit beat with ``exp_valid`` and
``exp_last``. They load at every edge at which ``exp_ready`` is high or
``exp_valid`` is low. The load of a record's first half takes the head record
out of its prefetch slot, which is then free, and a copy register keeps the
second half for the next load. Up to three records have therefore left the
FIFO's RAMs without leaving the stream: one in each prefetch slot and one in
the output and copy registers. ``exp_ready`` has no register of its own, so a
beat is never sent twice.

Root detector
~~~~~~~~~~~~~

The top registers each slice's ``cong_backed_up`` and ``cong_stalled`` once,
in the strip above the slice. For each of the 32 pairs the detector keeps the
root flag and a 16-bit counter, and filters the condition ``backed_up &
!stalled`` against ``ROOT_COUNT`` with the same rule as the VC monitor. The
flags are the ``root_flag`` output registers, placed at the north pins.
Because ``ROOT_COUNT`` reads back no lower than 64, a pair cannot change
again before its earlier change has been logged.

Event log
~~~~~~~~~

The log is a circular buffer of 256 entries in the ``fakeram_256x64``. Each
flag change marks its pair pending, and pending pairs are written one per
cycle in round-robin order. A register read of the log takes the SRAM for one
cycle and the pending pairs wait that cycle. The entry format, the order, the
logging cycle and the outcome of a read against a write are defined in the
Nonthra-TRC Interface, sections Event log entry and Root flags and the event
log. With all 32 pairs changing at once and a read waiting, the last pair is
written within 34 cycles, well inside the 64-cycle floor of ``ROOT_COUNT``.

Register port and its crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port logic runs on ``reg_clk``. Its request register follows
``csr_req``, but rises only while the synchronized acknowledge is low. The
address, direction and write-data registers load at every edge at which the
request register is low, so they hold from the request until it falls.
``csr_ack`` rises when the synchronized acknowledge is high with the request
register set, and falls with the synchronized acknowledge. ``csr_rdata`` is
loaded from the core's read-data register when ``csr_ack`` rises.

The request register crosses into ``clk`` through a ``sync_2ff``, and the
address, direction and data cross as qualified data, stable for at least two
``clk`` edges before the core samples them. The core accepts a request when
the synchronized request is high, its acknowledge is low, no access is in
progress and the core is out of reset. It completes every access in four
cycles, sets its acknowledge and read-data registers together, and clears
them at the first edge at which the synchronized request is low. The
acknowledge crosses back through a ``sync_2ff`` on ``reg_clk``. The read data
crosses as qualified data. It is set with the acknowledge and holds until
the request falls, so it has been stable for at least one ``reg_clk`` cycle
when the port loads it. The two crossing synchronizers have no reset, so
they always follow their source.

The timing of each step and the effect of each reset on a transfer are given
in the Nonthra-TRC Interface, sections Transfer timing and Resets at the
register port. The qualified-data paths in both directions are constrained
as maximum-delay paths of one ``clk`` period, well inside the two edges of
settling that the synchronizers give them. A testbench assertion checks
that the address, direction and data do not change while the request is
high.

Peak level register
~~~~~~~~~~~~~~~~~~~

``EXPORT_PEAK`` is one of the register core's own registers. Release 1.1
added it as a functional ECO on the routed top of release 1.0, and from
release 2.0 it is part of the source and built with the rest of the top. Ten
ungated flops hold the peak and load the FIFO level whenever it exceeds them
or when an ``EXPORT_PEAK`` read is in its decode cycle. The register core's
reset clears them. The read multiplexer takes the peak as one more own
register, so only bits 9:0 of the read data depend on it. Its behaviour at
the register port is given in the Nonthra-TRC Interface, section Peak FIFO
level.

Holding registers
~~~~~~~~~~~~~~~~~

An item wider than 32 bits is copied whole into a holding register when its
first word is read, and its other words are read from the copy. The top has
a 48-bit time holding register and a 64-bit log holding register, and each
slice has an 81-bit heavy-hitter holding register.

ID register and revision bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ID`` holds the constant 0x545243 in bits 31:8 and a revision number in bits
7:0. The high nibble of the revision counts base releases and the low nibble
metal releases. Release 2.1 reads 0x21 there (``ID`` = 0x54524321), release
2.0 reads 0x20 (0x54524320), and releases 1.0 and 1.1 read 0x01.

Each revision bit is a ``revision_bit`` instance, which holds a ``TIEHIx1``
and a ``TIELOx1`` cell and connects the one that its ``VALUE`` parameter
selects. The other cell drives nothing. Synthesis would remove it and tie
repair would replace or move the connected one, so both cells carry keep in
synthesis and ``dont_touch`` in the flow, and tie repair leaves them out. The
flow places the eight pairs as fixed, adjacent pairs before global placement.
A metal-only release then changes a bit by moving its connection from one
cell of the pair to the other on M1 and M2, with no change to the base
layers. The CI floorplan check requires all sixteen cells, fixed and
adjacent in pairs.


Clocks and modes
----------------

==========================  ==========================  =======  ======
Clock                       Source                      Period   Modes
==========================  ==========================  =======  ======
clk                         port                        1.0 ns   func
reg_clk                     port, asynchronous to clk   10 ns    func
test_clk                    port                        2.5 ns   shift
shift_clk0 to shift_clk3    test_clk, rising at 0,      10 ns    shift
                            2.5, 5.0 and 7.5 ns
==========================  ==========================  =======  ======

The modes are ``func`` and ``shift``. At the slice level the functional clock
is ``clk`` and the shift clock on the same port is ``shift_clk``.

Shift clocks
~~~~~~~~~~~~

A two-flop Johnson counter on ``test_clk`` runs through the states 00, 01,
11 and 10. Its flops are ``DFFASRHQNx1`` cells, cleared asynchronously while
``test_mode`` is low. Four ``clock_gate`` instances on ``test_clk`` make the
shift clocks. The gate of ``shift_clkN`` is enabled in the N-th state of the
sequence, and its test enable is tied low, because with it on
``scan_en`` every gate would pass every pulse. Each gate latches its enable
while ``test_clk`` is low, so every shift clock rests low. Because the
counter starts in state 00, ``shift_clk0`` passes the first ``test_clk``
pulse after ``test_mode`` rises, and ``shift_clkN`` passes pulses 4m + N + 1.
The tester and the four-state simulation therefore know every phase.

Clock multiplexers
~~~~~~~~~~~~~~~~~~

Six ``clock_mux`` instances select by ``test_mode``:

* one per slice, ``clk`` or ``shift_clkP``,
* one for the top's core logic, ``clk`` or ``shift_clk0``,
* one for the register port logic, ``reg_clk`` or ``shift_clk0``.

The multiplexers switch only while both inputs are low, so ``clk``,
``reg_clk`` and ``test_clk`` must be stopped low whenever ``test_mode``
changes. Otherwise a slice whose shift clock rested high would see an extra
edge on entering shift mode. ``scan_en`` also changes only with the clocks
stopped.

Clock trees
~~~~~~~~~~~

The slice's tree is built by the flow on M5, with each regfile's two clock
pins off the tree while it is built. Afterwards each of those pins gets a
buffer of its own, fed from the input of the leaf buffer that clocks the
nearest register, so that the regfile is clocked at that register's depth
and its 25 fF pins stay off the register leaves.

The top's tree treats each slice's clock pin as a sink whose registers lie
behind it by the slice's own latency, which the slice's views report. The
tree builder's own delay buffers on the core clock are removed after the tree
is built. Each slice's branch is then delayed after its multiplexer, one
buffer at a time, until the slice's registers are clocked within about 7 ps
of the mean of the top's registers at FF, where hold across the boundary is
decided. The register-port tree is not delayed in the functional mode,
because ``reg_clk`` is asynchronous to ``clk``. The top's SRAMs hang on
buffers of their own beside the register leaves, as the regfiles do in the
slice.

The shift phases reach the multiplexers over a distribution of their own,
built before the tree. The gate of each of phases 1 to 3 stands beside its
slice's multiplexer, its only load. The phase 0 gate has three loads: the
slice 0 multiplexer at the west end, and the core and register-port
multiplexers in the middle of the north edge. It stands halfway between them.
Each of its multiplexers has a buffer beside its shift input, fed from one of
two buffers beside the gate, west and east, over wires of about equal length.
The tree builder then builds the ``test_clk`` tree up to the gates and clones
none of them.

In shift mode the core, the register port and slice 0 share ``shift_clk0``,
each behind its own multiplexer. A step after the tree times the shift
constraints and delays the shift input of the earliest of the three, one
buffer at a time, until their mean register arrivals at FF lie within 10 ps
of each other. The functional clocks enter the multiplexers elsewhere and are
not affected. The same step then delays the shift-mode hold paths that still
miss, at SS and then at FF, each corner timed alone, since with both loaded
the latency of a generated clock mixes them. The routed ECO lists the misses
left after extraction in the same way, one corner a session, and reads the
sequential libraries without the clock gates' enable condition, so that the
registers behind the gates, whose test enable shift mode holds at 1, are
timed as sign-off times them. The tree step does not do so yet, so its
balance counts only the ungated registers (see the record of trc_top-12).

Each register on a port path is clocked within 5% of the period of its
clock's mean register arrival at every corner, since the port budgets count
from that mean. The top's tree builder clocks the ungated core registers
some 100 ps before the gated branches of the export and the record FIFO, so
the routed ECO measures each port register at SS against the mean and
corrects both sides. A register more than 3.5% of the period (35 ps of
``clk``) before the mean gets a clock buffer in front of its clock pin, one
for the early port registers of each leaf net, at their centre. A register
more than 4.6% after it moves up its branch, to the input of its leaf
buffer, which is behind the same clock gate. The early side acts sooner,
because the ECO's first round reads the routed database, whose mean comes
about 25 ps before the final one, and a buffer costs no clock slew; the late
side waits longer, because each move adds load to the upstream net, and in
trc_top-17 moves at 4% broke the clock slew limit on the export tree's root
net. In trc_top-18 the ECO buffered 35 port registers, most of them twice
over its two rounds, and moved two; sign-off's port skew came to 41.6 ps at
SS.

``test_mode`` is a static select, held by case analysis in both modes, so no
repair buffers it. Its loads (the six multiplexers' buffers, the 32 lockup
bypasses with their four select inverters, the Johnson counter) are gathered
into columns of 100 um, each behind a buffer at its loads' centre; the west
and the east columns each hang on one buffer, and both on a buffer at the
port.

The header and VC-status inputs reach only flop data pins and clock-gate
enables. In shift mode every flop loads its scan input and every gate is
held open, and the router's ingress that drives them is stopped, so the
shift constraints treat them as asynchronous inputs bounded to one shift
period, with no hold check. The scan shift simulation drives them at random
throughout the shift and passes.

Clock gating
~~~~~~~~~~~~

Every register group with a common enable is clocked through a
``clock_gate`` wrapper (ICGx1 behind it), with its test enable on
``scan_en``. Every enable includes the reset of its group, so gated flops are
clocked while their reset is applied. In a slice that term comes from the
group's reset register (section Core reset).


Resets
------

Both resets are asynchronous active-low inputs. Each is synchronized by a
``sync_2ff`` in its own domain and used synchronously, because no ASAP7 scan
flop has an asynchronous reset. The only asynchronous clears in the design
are those of the two Johnson-counter flops, which ``test_mode`` drives.
The visible timing of both resets is given in the Nonthra-TRC Interface,
sections Start-up, time and epochs and Resets at the register port.

Core reset
~~~~~~~~~~

``rst_n`` passes the synchronizer and the core reset register, which resets
the top's units. One more register above each slice drives the slice's
``rst_n`` pin. Inside the slice the pin drives only twelve reset registers
(``trc_reset_register``), one for each unit group:

* the pin registers,
* the flit pipeline,
* each of the four sketch rows,
* the minimum,
* the heavy-hitter table,
* the sampler,
* the record queue,
* the VC monitor,
* the slice registers.

Each group's synchronous resets and clock-gate enables take their reset from
the group's own register, which is placed among the group's flops. The
registers carry keep, because synthesis would otherwise merge them into one.
The pin therefore reaches no logic across the slice in the cycle in which it
is sampled. In release 1.x it did, and the slice's worst setup path (+5.3 ps
at SS) ran from the unregistered ``rst_n`` pin into clock-gate enables
across the whole slice. That path does not exist in release 2.0.

The slices enter and leave reset two edges after the top's units, one edge
later than in release 1.x. The register core has a reset of its own. It is
held in reset from the edge at which the core reset register asserts until
the edge at which the slices leave reset, so it never serves a request while
a top unit or a slice behind it is in reset. A copy of the core reset
register, delayed by two flops on the core clock, holds the register core in
reset while it or the core reset register is low. The edges of each reset
are given in the Nonthra-TRC Interface, section Start-up, time and epochs,
where R is the first edge at which ``rst_n`` is sampled high again.

The window must end with the slices' reset. On the top's reset alone the
core would accept a request at R+3, the slice would drop it in its request
register, still in reset at R+4, and a slice write would be acknowledged and
lost. The window starts with the top's units and not with the slices' later
copy, so that the core accepts no request once the time base and the other
units that it writes are in reset.

While the core is in reset:

* headers are ignored and ``exp_valid`` and ``root_flag`` are low,
* the FIFO, prefetch buffer, record queues and holding registers are empty,
* every sketch flag is stale and no ``touched`` flag is set,
* the heavy-hitter tables are empty and every counter is zero,
* the time base, the log pointers and the pending flags are zero,
* every control and configuration register takes its reset value (pipeline
  data registers have none),
* the core gives no new acknowledge, but keeps one that it has already given.

The SRAM contents are not cleared. The register port logic and the two
crossing synchronizers are not affected. For two edges after the top's units
enter reset the slices still run. Records and status that they send then are
lost in the top's units, and the slices' own reset clears them.

``rst_n`` must be low for at least 16 ``clk`` cycles with ``clk`` running.
The need is derived as follows. A low level on the asynchronous input may be
missed by one edge. Every flop with a reset is then cleared by one edge,
because every clock-gate enable includes its group's reset. Registers
without a reset (pipeline data and SRAM input data) must be reloaded from
the pins or from reset flops while the reset is applied, so that none keeps
a value from before it. The longest such chain is the slice pipeline of six
stages plus the SRAM read, seven edges, so the reset needs at least eight
cycles.

The synchronizer, the core reset register, the register above each slice,
the slice's reset registers and the two flops of the register core's delayed
copy have no reset of their own. Each passes the low level on with its length
unchanged, so they delay the reset of each level but do not shorten it.
Every level is therefore reset at as many edges as the synchronizer sampled
low, and the register core at two more. The two edges by which the slices
lag the top add one chain across the boundary. The root detector's condition
register has no reset and reloads at every edge from the slices' congestion
outputs, and it holds their reset values at the top's last reset edge only if
the slices entered reset at least one edge before it. That needs four low
samples, fewer than the pipeline's seven. The need thus stays at eight
cycles, and the specification requires 16, twice the need.

Register-port reset
~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` is synchronized on ``reg_clk`` and resets only the register port
logic: ``csr_ack`` and ``csr_rdata`` are low and the request register is
clear. The core sees the request fall, clears its acknowledge and completes
its side of the handshake. A write in progress is done once or not at all.

``reg_rst_n`` must be low for at least 4 ``reg_clk`` cycles with ``reg_clk``
and ``clk`` running. The request register is cleared two edges after the
first low sample. The core sees it low and clears its acknowledge within
four ``clk`` cycles, well inside one ``reg_clk`` cycle, and the acknowledge
synchronizer needs two more ``reg_clk`` edges to read low. With one cycle for
the asynchronous sampling, the need is three cycles, and four are required.

Both resets
~~~~~~~~~~~

At power-up the register port's request register and its address
registers hold arbitrary values until its own reset has acted. If the core
left reset first it could accept that request and write an arbitrary
register. When both resets are asserted together, ``rst_n`` must therefore
rise no earlier than ``reg_rst_n``. Both are applied after every return from
shift mode.


Scan
----

Every flop is scannable except the two Johnson-counter flops, which stay off
the chains because shift data must never drive the shift clocks. After
synthesis every other flop is replaced by a scan flop (``SDFHx1`` and its
sizes).

Each slice has eight chains of equal length within one flop, from
``scan_in[k]`` to ``scan_out[k]``, all on the slice's shift clock. The top's
own flops, including the register port's, form eight chains on
``shift_clk0`` from ``scan_top_in[k]`` to ``scan_top_out[k]``, each no longer
than a slice chain. No chain leaves its level, so no chain spans two shift
phases. Chains are ordered by placement within each clock-gate group in the
slice, and by clock net and name in the top, to keep scan hold paths short.
In shift mode ``scan_en`` holds every clock gate open. ``SDFHx1`` has only
an inverted output, so every chain inverts at each flop.

A chain passes from one clock tree to another only through a lockup latch
(``DLLx1``, open while its clock is low). The latch is clocked by the
launching side, so it holds each bit through the high phase of the shift
clock, and a capturing register clocked up to half a ``test_clk`` period
later still takes the previous bit. A lockup latch adds no shift cycle.

=============================  =====  =====================  ==========================
Chains                         Count  Clock                  Lockup latches
=============================  =====  =====================  ==========================
slice P, ``scanP_in[k]`` to    4 x 8  ``shift_clkP``         one at each slice scan
``scanP_out[k]``                                             input in the top, on the
                                                             phase gate's output
                                                             (``scan_lockup_P_k``)
top, ``scan_top_in[k]`` to     8      ``shift_clk0``, core   chain 7 only: the 85
``scan_top_out[k]``                   and register-port      register-port flops first,
                                      trees                  then ``scan_lockup_top`` on
                                                             the last one's clock, then
                                                             core flops
=============================  =====  =====================  ==========================

The register port's flops open chain 7 rather than close it, because
``scan_top_out[7]`` is timed on ``clk`` in the functional mode and must leave
from a core flop.

The slice's scan inputs count from the phase's edge in shift mode, while the
slice's registers lie about 300 ps later, behind the phase gate, the slice's
multiplexer and the slice's tree. The latches at the top are clocked at the
phase gate's output and hold each bit until the phase clock falls, so no scan
input needs a delay chain. Each latch has a bypass: an ``AO22`` passes the
scan input straight from the port while ``test_mode`` is low and from the
latch while it is high (one inverter of ``test_mode`` per slice serves its
eight bypasses). In the functional mode the scan inputs thus reach the slices
as in the RTL through combinational cells only, which the equivalence checks
prove; the latch, transparent then behind its closed gate, is not on that
path.

The n function flops of a level are spread over its eight chains so that
chains 0 to (n mod 8) - 1 hold floor(n / 8) + 1 and the others floor(n / 8).
Each slice chain then takes three spare flops (section Spare cells), so the
slice's chains stay within one flop of each other. In the top, each spare
flop joins the shortest chain at the time, ahead of a core-tree flop, so the
top's chains also end within one flop of each other. The ten
``EXPORT_PEAK`` flops are stitched with the other top flops. The ECO of
release 1.1 had put them into chain 7 alone, which then held ten flops more
than the others, and from release 2.0 the top's chains are balanced again.

In release 1.0 a slice had 5,386 flops in chains of 673 and 674, and the
top's own chains held 322 and 323 flops. Release 2.0 adds the twelve reset
registers and the three spare flops per chain in a slice, and at the top the
ten ``EXPORT_PEAK`` flops, the two flops of the register core's delayed reset
and the twelve spare flops. A slice's 5,422 flops then stand in chains of 678
(chains 0 to 5) and 677, and the top's 2,601 in chains of 326 (chain 0) and
325, so a full load takes 6.78 us at 100 MHz.


Spare cells
-----------

Both levels carry spare cells, so that a later change of the function can be
made in metal alone. Each group holds two NAND2, two NOR2, two inverters, one
buffer, one AOI22, one XOR2 and one ``SDFHx1``, the design's scan flop, and
one ``TIELOx1`` that ties every input of the group low. At the sizes
placed (``x1``, and ``x2`` for the buffer) a group takes 1.24 um2.

The count is about 1% of the level's own cells, so with ten spare cells in a
group a level has one group per thousand cells. The cells are counted when
the groups are inserted, after global placement, and the count therefore
includes the buffers that placement has added by then. The pitch of the grid
on which the groups stand follows from the level's free standard-cell area A
and its group count n as

    p = sqrt(A / n),

so that each group serves an equal share of the free area. A is the area of
the placement rows outside the macros, their halos and the placement
blockages, summed by the spare stage itself. The flow cuts the rows around
each macro and its halo, and no row enters a blockage, so A equals the total
row area. The tap and end cells placed with the floorplan take 39 um2 of the
slice's rows and 82 um2 of the top's. A includes them, since they change the
pitch by only about 0.3%.

=========  ==========  ======  =============  ========
Level      Own cells   Groups  A              Pitch
=========  ==========  ======  =============  ========
trc_slice  23,832      24      7,420.2 um2    17.58 um
trc_top    11,760      12      13,677.3 um2   33.76 um
=========  ==========  ======  =============  ========

The slice's grid has four columns and six lines over the core. The top's
free rows lie in a strip about 21 um high north of the slices and in the
gaps beside and between the SRAMs, so its twelve points stand in one line
along the core, and each point that falls on a macro moves to the nearest
free place at least 0.6 pitch from every other group.

No group stands over a slice or an SRAM. The groups are inserted after
global placement. Every gate is ``dont_touch``, its inputs are tied low
through the group's tie cell and its outputs are left open, so that no
repair step removes or resizes it.

The spare flops follow the scan rule like every other flop. Each has its D
input tied low, takes its clock from the nearest ungated leaf of its level's
tree and is stitched into its level's chains. A slice has three per chain,
so its eight chains stay equal. The top's twelve join its shortest chains,
which are balanced again with the ten ``EXPORT_PEAK`` flops (section Scan). A later
release that takes a spare flop into the function thus finds it clocked and
scanned. The spare flops carry no ``dont_touch``, because the tree builder
stops on a flop that is ``dont_touch``. The scan check, the chain balance
check and the four-state simulation run on the design with its spares in
place.

The CI floorplan check counts the groups of each level and checks their
spacing.


Metal-only change of release 2.1
--------------------------------

Release 2.1 changes the top in metal alone, on the final top database of
release 2.0. ``LOG_STATUS[8]``, the event log's wrap flag, is cleared by a
``LOG_STATUS`` read that the register core serves, and ``ID`` reads
0x54524321 (Nonthra-TRC Interface, section Log wrap flag). The change
reconnects the cells of one spare group and the tie pair of revision bit 0,
and adds, removes, moves or resizes no cell. The slice, its views and its
GDS are those of release 2.0. At the top the outline, the pins, the pin
order, the clock tree, the base layers (every cell in its place, filler cells
included) and the fill are those of release 2.0, and only the wires and vias
of M1 to M4 change.

Planning
~~~~~~~~

The reference of the change is the patched RTL, synthesized with the
released top's settings. ``eco/log_wrap_clear/plan.py`` compares that
synthesis with the released one at every register, clock-gate and macro
input and output port, by simulating both netlists on the same 4,096 random
patterns. Of the 4,173 sinks compared, two change:
``u_event_log.wrapped_q/D``, the flag's next state, and
``u_register_core.core_read_data[0]/D``, which carries revision bit 0. The
plan stops if any other sink changes or disappears.

The new next state is built from five terms, each of which is found as a net
of the released layout. The plan writes each term as a function of register
outputs (for ``serve``, the enable cone of the patched synthesis's entry
gate), takes the released nets that give the same values in simulation, and
proves each of them with a SAT miter of its combinational cone against the
function. The patterns are biased so that a ``LOG_STATUS`` read and a full
write index each come up in about a quarter of them. The plan then proves
that the spare gates' function below gives the patched flag's next state.
Its output (``plan.tcl``) lists the proved nets of each term, the old flag
flop and the load that moves from it.

Taps
~~~~

``eco/log_wrap_clear/patch.tcl`` takes each term from the proved net nearest
to the chosen group. The distance is from the spare flop to the nearest pin
of the net.

===============  ============  ======================  ==================================================  ========
Term             Net           Driver                  Content                                             Distance
===============  ============  ======================  ==================================================  ========
serve            ``_06843_``   ``_11106_`` (INVx3)     the event log's write strobe, enable of the entry   41.8 um
                                                       gate ``u_event_log.u_entry_gate.u_icg``
index_not_full   ``_05289_``   ``_16548_`` (OR3)       inverse of a full write index (all ones)            48.5 um
reset            ``net3574``   ``place3583`` (BUFx2)   active-high core reset, one of six proved branches  23.4 um
                                                       of its buffer tree (``net3571`` to ``net3576``)
decode_own_read  ``_06837_``   ``_11100_`` (AND3)      decode cycle of a read of one of the register       35.0 um
                                                       core's own registers
word_not_status  ``_07448_``   ``_12196_`` (OR4)       inverse of the ``LOG_STATUS`` word select           40.2 um
===============  ============  ======================  ==================================================  ========

Spare gates
~~~~~~~~~~~

The group is chosen by the summed distance from its flop to the nearest pin
of each term, to the load that moves and to the old flag flop. ``spare_9``
comes to 283.9 um against 402.0 um for the next group, ``spare_10``. Its
flop carries the flag, and its gates build the next state

    next = ~(reset | ~(serve & all_ones | flag & ~(decode_own_read & status_word)))

where ``all_ones`` is the full write index, ``status_word`` the
``LOG_STATUS`` word select and ``flag`` the spare flop's value. The term
``serve & all_ones`` is the wrap, and ``decode_own_read & status_word`` is
the served ``LOG_STATUS`` read, so a wrap takes priority over the read and
the reset over both, as in the interface. The spare flop is on an ungated
leaf and loads its next state at every edge.

==================  =======================================  ====================================
Cell                Inputs                                   Output net
==================  =======================================  ====================================
spare_9_inverter_1  word_not_status                          ``log_wrap_clear_status_word``
spare_9_nand_1      decode_own_read, status word             ``log_wrap_clear_clear_n``
spare_9_nand_2      index_not_full on both inputs            ``log_wrap_clear_index_full``
                    (an inverter)
spare_9_inverter_2  spare flop ``QN``                        ``log_wrap_clear_flag``
spare_9_aoi22       A1 serve, A2 index full, B1 flag,        ``log_wrap_clear_next_n``
                    B2 clear
spare_9_nor_1       reset, ``log_wrap_clear_next_n``         ``log_wrap_clear_next``
spare_9_buffer      ``log_wrap_clear_next``                  ``log_wrap_clear_next_delay_buffer``
spare_9_xor         A the buffer's output, B on the tie      ``log_wrap_clear_next_delay_xor``
spare_9_flop        D from the XOR2                          ``spare_9_flop_scan`` (``QN``)
==================  =======================================  ====================================

The group's second NOR2 stays on its tie. The buffer and the XOR2, which
passes its A input while B is low, delay the new paths into the flop for
hold (``LOG_WRAP_HOLD_DELAY`` in the Makefile). Without them those paths
missed hold at FF by 2.5 ps on the pre-route estimate. They start at the
write index registers, which sit behind the event log's clock gate, and the
ungated leaf of the spare flop reaches it about 80 ps after the gated leaf
reaches the write index (287.6 ps against 208.2 ps of clock latency at FF).
The plan had expected the ungated leaf to be the earlier one, and at this
group it is the later. With the two stages the worst hold into the flop is
+25.7 ps at FF on the estimate.

Old flag flop and revision bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The old flag flop ``u_event_log.wrapped_q$_SDFF_PN0_`` stays in place and in
its chain. Its ``QN`` net (``_00155_``) fed three pins: the read multiplexer
``_12198_/B2``, its own next-state gate ``_16549_/A1`` and the scan input of
its chain successor ``u_event_log.write_index_q[0]$_SDFF_PN0_/SI``. Only the
read-multiplexer pin moves, to the spare flop's ``QN`` net
``spare_9_flop_scan``, which also keeps the spare flop's own chain successor.
The old flop's next-state gate and its successor's scan input stay, so every
chain is as in release 2.0 (Design Review, case E3).

Revision bit 0 moves from 0 to 1. The input ``_12389_/A1`` (AO21) of the
read data leaves the ``TIELOx1`` of its pair and joins the ``TIEHIx1``, and the
``TIELOx1`` keeps a net of one pin. The bit's net is routed again whole with
the other changed nets, so its wire is not limited to M1 and M2.

Changed nets and layers
~~~~~~~~~~~~~~~~~~~~~~~

The patch lists every net whose pins change (``reports/planned_nets.txt``).
The 17 nets with two or more pins are routed (``changed_nets.txt``). The
six nets that only gain loads, the five taps and the spare flop's ``QN`` net,
keep their release 2.0 wire, and the route adds a branch to the new loads
(``tapped_nets.txt``). The other eleven lose their wires and are routed
whole.

======================================================  ==============================================
Net                                                     Change
======================================================  ==============================================
``_00155_``                                             old flag ``QN``, loses ``_12198_/B2``
``_06843_``, ``_05289_``, ``net3574``, ``_06837_``,     each tap gains its spare gate input
``_07448_``
``spare_9_flop_scan``                                   spare flop ``QN``, gains ``_12198_/B2`` and
                                                        ``spare_9_inverter_2/A``
``spare_9_low``                                         the group's tie, keeps only
                                                        ``spare_9_nor_2`` and ``spare_9_xor/B``
``u_register_core.g_revision[0].u_revision_bit.value``  from the ``TIELOx1`` to the ``TIEHIx1``
eight ``log_wrap_clear_*`` nets                         new, between the spare gates and into the
                                                        spare flop's D
``u_register_core.g_revision[0].u_revision_bit.low``    the unused ``TIELOx1`` alone, renamed from
                                                        ``.high``, not routed
======================================================  ==============================================

The route of the changed nets and branches is held to M2 to M4, and the cell
pins are on M1. The change therefore touches M1 to M4 and V1 to V3, and V4
to V9 and M5 to M9 keep the wires, vias and fill of release 2.0. Three of the
taps (``_06837_``, ``_06843_`` and ``net3574``) run on M5 and M6 in release
2.0. Routed whole again, they lost those vias in the first development
route, so a tap keeps its wire and gains only a branch.

Routing
~~~~~~~

``eco/log_wrap_clear/route.py`` reads the patched design from its DEF and
turns every other routed net into special wires, so that the router keeps
them as fixed shapes and routes only the changed nets. Global route counts
the special wires of signal nets as free capacity, so the held wires on M2
to M4 are also given to it as obstructions while it runs.

A tapped net is held like the others, but its new loads move to a branch net
whose pin is the middle third of the tapped net's M2 to M4 segment (of at
least 0.3 um) nearest to them. That segment is left out of the held shapes,
so the branch lands on its own pin. A short between a branch and its own
tapped net is not counted, since both are one net in the design. Any other
held signal net named in a violation is released and routed again.

The router does not check corner spacing against special wires. In the
first development route sign-off found new wires 0.018 to 0.020 um from the
corners of held ones on M2 and M3, where the convex corner spacing is
0.020 um. After each clean detailed route the script therefore measures
every diagonal gap between a new wire and a held shape on M2 to M4. A held
box closer than 0.020 um is widened by 3 nm, the new net is routed again,
and the route is repeated, for up to five attempts. The route of the
development run met one such corner, on the branch of ``_05289_``.

``eco/log_wrap_clear/splice.py`` encodes the new wires into the patched
database. It then compares every other net's wire with release 2.0's final
database, byte for byte, and fails if a net that was not routed differs
(``reports/rerouted.txt`` lists the rerouted nets and the layers on which any
wire or via differs from release 2.0). For a tapped net the wire of release
2.0 is written again with the branch appended.

Pre-route timing
~~~~~~~~~~~~~~~~

Every changed net is timed ahead of routing, on the database before and
after the change, at SS and FF in both modes, one corner and mode a session
(``eco/log_wrap_clear/timing.tcl``). Before the change the database is
release 2.0's with its sign-off extraction. After it, the changed nets take
the placement estimate with their new loads, and every other net keeps the
sign-off extraction of release 2.0 (the SS extraction, which both corners
read). A term is tapped directly only where every path through its net keeps
a positive margin, and otherwise through the nearest free spare buffer
(``LOG_WRAP_BUFFERED_TAPS``). All five terms were tapped directly. The report
``reports/pre_route_timing.txt`` gives every changed net and the paths into
and out of both flags, and the stage fails if any of them is negative
(Design Review, case E1).

====================  =============  =============  =============  =============
Net, functional mode  SS setup (ps)  SS hold (ps)   FF setup (ps)  FF hold (ps)
                      before/after   before/after   before/after   before/after
====================  =============  =============  =============  =============
``_06843_``           259.5 / 337.3  220.6 / 165.5  568.5 / 620.9  105.0 / 71.2
``_05289_``           593.9 / 485.5  113.2 / 121.8  782.0 / 749.3  51.1 / 25.7
``net3574``           328.8 / 359.1  129.2 / 98.5   596.5 / 605.6  43.5 / 27.8
``_06837_``           259.5 / 342.9  146.4 / 123.8  579.0 / 640.6  61.5 / 28.6
``_07448_``           454.4 / 472.3  194.0 / 172.4  697.2 / 709.1  88.5 / 55.8
``_00155_``           661.0 / 851.5  53.2 / 41.1    817.4 / 911.6  21.8 / 15.5
spare flop D          - / 396.5      - / 127.0      - / 681.3      - / 25.7
====================  =============  =============  =============  =============

The hold figures are the same in shift mode. Note that the placement estimate
reads some tapped nets lighter than the extraction did: the setup slack
through ``_06837_`` and ``_06843_`` rises by about 80 ps at SS although each
net gains a load. After sign-off, ``make timing-log-wrap-clear`` repeats the
sessions on the routed change with its own sign-off extraction
(``reports/final_timing.txt``). The routed and signed-off slacks are given in
the record of run trc_top_log_wrap_clear-01.

Equivalence
~~~~~~~~~~~

Sign-off proves the changed netlist equal to a reference built by
``eco/log_wrap_clear/reference.py``: the patched RTL's synthesis with the
released settings, in which the flag register is renamed to the spare flop.
Equivalence therefore matches the flag to the spare flop and leaves the old
flop unmatched (Design Review, case E2). Matched by name, the flag would
pair with the old flop, which never clears. Left unmatched on both sides, a
difference would show only at the next read after a wrap, beyond the reach
of a bounded proof from reset.

The old flop's fan-out is then checked on its own by
``scripts/eco/old_flop_fanout.py`` (``make old-flop-check``). With
``scan_en`` and ``test_mode`` held low, the old flop may reach only its own D
and its successor's scan input, which the successor ignores while its SE is
low. ``scripts/eco/fault.sh`` shows the check failing on release 2.0's
netlist, where the flop reaches the read data through ``_12198_``, and on a
copy whose successor scan input is cut.

Sign-off
~~~~~~~~

The change has two sign-off configurations with the top's locked limits,
``signoff/trc_top_log_wrap_clear.toml`` (functional) and
``signoff/trc_top_log_wrap_clear_shift.toml`` (shift). Both include the
frozen table ``eco/log_wrap_clear/frozen.toml``, which starts from release
2.0's final top database and keeps the base layers, ports, pins, pin order,
outline and clock tree, and the wires, vias and fill of V4 to V9 and M5 to
M9. Both set the
change's goals.

=================  =====
Goal               Limit
=================  =====
cells_added        0
cells_removed      0
cells_moved        0
cells_resized      0
nets_rerouted      40
=================  =====

The limit on rerouted nets covers the 17 planned nets and the neighbours
that detailed routing may have to move. The functional configuration has
five planted faults, each written by ``eco/log_wrap_clear/fault.tcl`` into the
change's final database in a copy of the project, and each must fail its
check.

=========================  =====================================================  ===========
Fault                      Damage                                                 Must fail
=========================  =====================================================  ===========
revision_on_tielo          revision bit 0 back on its ``TIELOx1``                 equiv
spare_d_tied_low           the spare flop's D back on the group's tie             equiv
clear_term_lost            ``spare_9_nand_1/A`` (decode_own_read) on the tie      equiv
base_cell_moved            the old flag flop moved by one site (0.054 um)         frozen
old_flag_at_multiplexer    ``_12198_/B2`` back on the old flag                    equiv
=========================  =====================================================  ===========


Floorplan
---------

Die
~~~

The die is 400 x 150 um, which is 8 x 3 pitches of the router's 50 um bump
grid. Each bump column carries one rail: VDD at x = 25, 125, 225 and 325 um,
VSS at x = 75, 175, 275 and 375 um, with bump rows at y = 25, 75 and 125 um.
Vertical M9 straps run under every column. The tile's width and the x offset
between copies are multiples of 100 um, so a copy placed one row up, or one
tile across, sees the same rail at the same column. The height needs only to
be a multiple of 50 um. With a checkerboard of bumps, a tile placed one row
up would land its VDD pads on VSS bumps, which is why the columns are single
rail.

The plan's first estimate gave a slice of about 5,200 um2 of cells and
SRAMs (see Sizes and margins), or an outline of about 9,300 um2 at 56%
utilization. The first full-size synthesis with scan flops gave 3,891 um2 of
cells, so the flow derives a core of 74.304 x 120.960 um (56% with the four
regfiles) and a slice outline of 76.464 x 123.120 um, rounded to the row and
track grid. The top places the abstract of the routed slice, which has the
same 76.464 x 123.120 um. The outline is fixed at RTL freeze.

Arrangement
~~~~~~~~~~~

* A south band about 3 um high, under the slices, holds the input and scan
  port buffers.
* The four slices stand in a row on that band, west to east, in R0, each
  76.464 x 123.120 um, at x = 3.456, 85.104, 166.752 and 248.400 um and
  y = 4.32 um. The channels between them are 5.184 um and free of cells
  under hard blockages (at most 10 um by the specification).
* The strip above the slices, 21.3 um high, holds the root detector under the
  north-edge flag pins, the time base, the clock multiplexers and shift clock
  generator near the north-middle clock pins, each slice's link holding
  register, congestion register, reset register and time distribution
  register above that slice, and the horizontal buses. Over the slices the
  top has only M7, which is vertical, so every horizontal top wire runs in
  this strip.
* The east end, from x = 328 um, holds one ``fakeram_256x128`` about 1 um
  from the east edge (R0, pins facing west), the second one mirrored (MY,
  pins facing east) about 20 um to its west, and the ``fakeram_256x64`` log
  above the mirrored one. The FIFO and export logic sit in the 20 um between
  the FIFO banks, the arbiter's write port and the log logic west of them,
  and the register port and export output registers at the east edge above
  the east bank, next to their pins.

Inside a slice, two regfiles stand on the west edge (MY, pins facing east)
and two on the east edge (R0, pins facing west). Each row's pipeline lies
beside its regfile. The input registers and hash units lie along the south
edge under the header pins, and the minimum, heavy-hitter table, VC monitor
and record queue lie toward the north edge and its pins.

Derivation
~~~~~~~~~~

Height: the south band (3.24 um), the slice (123.12 um) and the strip
(21.3 um) make the 150 um with the core margins. Width: 3.5 um at the west
edge for the top's scan pins, four slices of 76.5 um with three channels of
5.2 um, and about 75 um for the east end make the 400 um. The east end needs about 57 um (two banks of 16.72 um, the 20 um
column and halos), so a slice can grow to about 78 um wide, or about 9,550
um2 of outline, before the floorplan changes. At 56% that is about 5,350 um2
of cells and SRAMs, 3% above the estimate. Each heavy-hitter entry adds about
40 um2 of cells, so ``HH_ENTRIES`` of about 20 or more would need a taller
slice, and with it a die 200 um high. The chosen 18 entries stay inside the
150 um height.

The strip carries at its busiest cross-section, east of slice 3, the FIFO
write bus (128 bits and control), the register-bus outputs (44), the read
data (32), the time distribution (34) and the congestion vectors on their
way to the root detector (64), about 330 wires. The 21.3 um strip has about
440 tracks of M4 and 330 of M6, so the buses use about 44% of them.

The layout is checked against these rules by the CI floorplan check.


Power
-----

The slice routes on M1 to M6 and has its power pins on M6, which is
horizontal. Its M5 straps stand at 2.7 um, half the M6 pitch of 5.4 um, so
that no cell is more than 1.35 um of rail from an M5 strap. The top routes
signals on M1 to M7 and builds its grid up to M9. M7 straps over the slices
reach the slices' M6 pins, M8 straps run horizontally across the die, and M9
straps run vertically under each bump column. The SRAMs have their power
pins on M4 and are reached from M5 to M7 straps over them.

=====  ========================  =========  ===================================
Layer  Straps                    Width      Pitch of one rail
=====  ========================  =========  ===================================
M7     vertical, whole die       0.544 um   4.32 um
M8     horizontal, whole die     2.0 um     6.0 um (1.0 um between rails)
M9     vertical, 15 per column   2.0 um     3.0 um, over the middle 44 um
=====  ========================  =========  ===================================

The deck allows no M9 shape wider than 2 um, so a bump has no pad of its own.
It lands on the five M9 straps of its column under its 16 um footprint, and
each of those straps carries a pin of the rail as long as the pad. The
sign-off sources are points on the centre lines of the middle three.

Each rail has 12 bumps (4 columns of 3), so each bump feeds about 5,000 um2.
Current reaches a rail's M9 strap over at most 50 um of M8, and then runs at
most 25 um along M9 to a bump. The slices draw about nine tenths of the
tile's power, and at an M8 pitch of 10 um the top's drop on VSS was 2.15%,
over its share. At 6 um it is 1.82% on VSS and 1.36% on VDD (run
trc_top-08).

Static IR drop is limited to 3% of the supply at 1.25 times the power of each
mode's heaviest workload. Drop is linear in current, so at the workload's
own power the two levels share 2.4%: 2.0% for the top's grid down to the
slice pins and 0.4% inside the slice. The M8 and M9 straps and the bump pad
are sized for the top's share. The functional workload is every port
carrying a flit each cycle with random flow keys, and the shift workload is
continuous random shift with the stagger active. The requirements give SRAM
power estimates for the analysis (1.5 mW per 128x64, 2.5 mW per 256x128 and
1.2 mW per 256x64 in function, 0.1 mW each in shift). In the functional mode
the analysis takes the SRAMs' own Liberty power instead, which is higher for
every SRAM, so the drop is overstated. In shift mode the 0.1 mW estimate is
added to the Liberty power. The Nonthra-TRC Integration Notes list the
figures used.


Slice port budgets
------------------

The slice is timed alone with budgets at its pins. The delays count from the
mean clock arrival at the slice's own registers. Every minimum delay in the
functional mode is -25 ps, which is the boundary hold margin derived below.

Header and VC-status inputs come from the top's south pins through one port
buffer and a few microns of wire in the south band. At the slow corner with
10 fF that buffer costs about 60 ps when it is driven by the BUFx4 that the
requirements assume outside, so the slice receives the top's 450 ps and
500 ps plus 70 ps.

The north ports face the top's registers across up to 300 um of wire.
Repeated every 100 um with BUFx8 (LVT), 300 um of M6 or M7 costs about 150 ps
at the slow corner. A top register adds about 50 ps of clock to output, or
about 40 ps of setup, and up to 30 ps of skew against the slice's mean
arrival is allowed. Inputs from the top then need about 230 ps and outputs to
the top about 220 ps. Both directions get 300 ps, which leaves 70 ps and 80 ps
for the top's own buffers.

==========================================  =====  ============
Slice ports                                 Dir    Delay at pin
==========================================  =====  ============
hdr_valid, hdr_desc                         in     520 ps
vc_occupancy, vc_stall                      in     570 ps
rst_n, rec_ready, time_now, epoch_now,      in     300 ps
epoch_roll, cfg_req, cfg_write, cfg_addr,
cfg_wdata, slice_id
rec_valid, rec_data, rec_last,              out    300 ps
cong_backed_up, cong_stalled, cfg_rdata
scan_in, scan_out (functional mode)         both   500 ps
every port (shift mode)                     both   3.0 ns
==========================================  =====  ============

Every slice input except ``rst_n`` and ``rec_ready`` is registered at its
pin, and every output leaves from a register at its pin, so the slice keeps
at least 400 ps of each boundary path. ``rst_n`` reaches only the twelve
reset registers, which stand among their groups, and the rest of the cycle
after its 300 ps is left for the wires to them.

The top's own scan and shift-mode port budgets are a fifth of the clock period of each port in shift mode (2 ns
on the shift clocks) and a tenth of it for the scan ports in the functional
mode (100 ps on ``clk``), because the requirements give none for them.
Setup uncertainty is 30 ps on ``clk``
and 300 ps on the shift clock, and hold uncertainty 8 ps, with 5% OCV, at
both levels.


Boundary hold margin
~~~~~~~~~~~~~~~~~~~~

The top times the slices through their timing views, in which the slice's
clock insertion delay and the data paths behind its pins are fixed figures.
Flat timing derates them as it derates the top's own cells. A top register
that launches into a slice is clocked early, and the slice register that
captures is clocked late, so flat timing sees the hold of a boundary path
shrink by the early and late derate on the slice's insertion delay, 5% each
of about 130 ps at FF, or 13 ps (the views of trc_slice-12 give a mean of
142.6 ps, or 14 ps). The top balances each slice's mean register
arrival to within 7 ps of its own registers' mean, and about 5 ps of slew at
the slice's clock pin differs between the view and the routed top. The sum is
25 ps, which the slice keeps at every data port as a minimum budget of
-25 ps on its inputs and outputs. Run trc_top-08, built before this margin,
lost 13.1 ps of hold at FF in flat timing on ``time_now`` into slice 3, where
the top alone had met hold.

The margin holds only if the views carry the slice's real insertion delay.
Up to trc_slice-11 they did not: the session that writes them extracted the
parasitics into the database but never read them into the timer, so every
arc was timed with pin capacitance alone. Those views gave a mean latency of
104.3 ps at FF where the extracted slice has 142.6 ps, and hold arcs up to
about 45 ps short on inputs whose registers sit behind a clock gate. In
trc_top-14 this hid a hold miss of -6.6 ps at FF into slice 3's register
port, where the top's sign-off read +52 ps and flat timing found the miss.
From trc_slice-12 the views read the extracted parasitics back before the
models are written, and stop if a loaded driver has none.


Boundary input slew
~~~~~~~~~~~~~~~~~~~

The views' arcs are scalar and are taken at an ideal input edge, so the top
sees none of the time that a slow edge at a slice pin costs the slice's first
cells. In trc_top-16 the top drove slice 0's ``rec_ready``, which is not
registered at its pin, from a buffer 102 um away: the pin saw 96 ps of slew at
SS, the slice's first buffer took about 50 ps more than at the slice's own
sign-off, and flat timing missed setup by 28.0 ps where the top's sign-off
met it. Of the 976 slice inputs, 25 were over 60 ps and 58 over 40 ps at SS.

Every data input of the slice's views therefore carries a limit of 40 ps of
transition, at each corner, which the top's repair and the top's sign-off
hold it to. At SS a ``BUFx2`` with a small load takes about 12 ps more at 40
ps of input slew than at 5 ps, and the next cell a few picoseconds more from
the slower edge that it passes on. The top's flow constraints (not its
sign-off constraints) therefore raise the setup uncertainty at each slice's
clock pin from 30 ps to 55 ps, so that the top's repairs leave 25 ps more
setup on every path into a slice than the views alone ask for; hold keeps its
8 ps there. The routed ECO repairs slew to the limit and then puts a
repeater beside every slice data input still over 34 ps, since its repair
works from a placement estimate of the wires that it changes; in trc_top-17
two pins, at 35.7 and 34.3 ps, were moved behind such repeaters.


Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

The slice's storage follows from this specification.

===============================================  =====
Slice storage                                    Flops
===============================================  =====
input registers (header, VC status, time, bus)   202
reset registers, one per unit group              12
payload carried down the pipeline (5 stages)     540
hash indices, row addresses, read data,          1264
new word and forwarding registers
sketch flags (4 rows x 128 words x 2)            1024
heavy-hitter table (18 x 81) and holding         1522
VC monitor (16 filters)                          272
sampler, counters and slice registers            197
record queue, link and read data                 360
===============================================  =====

That is about 5,200 flops, or about 1,900 um2 as ``SDFHx1`` (0.36 um2).
The plan's 24,000 cells per slice at about 4,100 um2 leave some 18,800 logic
cells, mostly the hash trees, the flag multiplexers, the heavy-hitter
compares and the forwarding. With the four regfiles (4 x 281 um2) the slice
holds about 5,200 um2, and the outline at 56% is about 9,300 um2. The top's
own 16,000 cells (about 2,400 flops) take about 2,400 um2 beside its SRAMs
(2 x 1,404 um2 and 702 um2). On the 60,000 um2 die, the four slice outlines
take about 37,200 um2, and the top's own 5,900 um2 of cells and SRAMs fill
about 26% of the rest, which is set by the bump grid and not by the logic.

The first full-size synthesis at the slow corner gave the slice 24,266 cells
(5,386 flops, 88 clock gates) and 3,891 um2 of cells once the scan flops
replace the flops. The top's own logic came to 10,243 cells (2,579 flops),
well under the planned 16,000: its units are registers, counters and
multiplexers with little random logic, and nothing was added to reach the
plan's figure. The hold buffers came out far above the estimate below (about
3,900 at the slice, 6.45% of its cell area), because the regfile clock pins
were clocked 40 to 75 ps after the registers that feed them. With a clock
buffer of its own for each regfile pin the slice has 3,140 hold buffers,
5.28% of its cell area (run trc_slice-10).

The spare cells and the unused tie cell of each revision bit are counted
apart from the function's cells in every size figure. They carry none of the
present function. They exist only to carry later changes of it, which a
tape-out base must allow in metal alone, and their number is set by that
need and not by a size. In the final databases of release 2.0 they come to
the following.

=========  ======================  =====  ========
Level      Cells                   Count  Area
=========  ======================  =====  ========
trc_slice  24 spare groups of 11   264    29.7 um2
trc_top    12 spare groups of 11   132    14.9 um2
trc_top    unused revision ties    8      0.35 um2
=========  ======================  =====  ========

The eight connected revision ties drive the ``ID`` bits and count with the
top's function.

SRAM timing
~~~~~~~~~~~

The kit's SRAM views are typical only, so every SRAM figure is an estimate.
They give 218 ps from the clock to read data, 50 ps setup and 50 ps hold on
every input, and a minimum period of 157 ps. The read path in cycle 2 is
then 218 ps plus wire and setup, about 400 ps of the 970 ps available. The
50 ps hold, with 8 ps of uncertainty, falls on about 80 inputs of each
regfile (address, data and enables, with the mask tied) and on about 350
inputs of the top's three SRAMs. Allowing two small buffers per input, that
is about 50 um2 per slice, about 1.2% of its cell area against the 8% limit
for hold buffers.

The one-cycle loops
~~~~~~~~~~~~~~~~~~~

The sketch loop runs from the new-word register through the forward
multiplexer (select precomputed), the lane multiplexer, the epoch and stale
gate, the 15-bit saturating increment and the lane merge, back to the
new-word register. That is about 11 levels of logic in the 905 ps left after
clock-to-output, setup and uncertainty, or about 80 ps per level. The
heavy-hitter update is the second loop. A tree of 15-bit compares for the
smallest count among 18 entries would take about 28 levels of logic, so the
table keeps the order of every pair of entries in flops instead (153 order
bits at 18 entries). The key and free-entry compares and the order lag one
update, are made in cycle 4, and are corrected in cycle 5 for the previous
flit's write. Admission is decided in cycle 4 as "all four new counts at or
above the threshold", which is exact because the minimum reaches the
threshold only when all four counts do. The sketch loop is then the slice's
critical path.
