Nonthra-TRC Interface
=====================

Nonthra-TRC traces flows and congestion roots for one four-port router tile.
The top level ``trc_top`` contains four copies of the port slice
``trc_slice`` (slice P serves port P) and the shared logic: the root
detector, the record FIFO and export stream, the event log, the time base and
the register port. This document defines what is seen at the pins of both
levels and at the registers, to the cycle where a testbench needs it.

Edges are rising edges of ``clk`` unless ``reg_clk`` is named. Cycle n is the
clock period that begins at edge n. A value sampled at edge n is the value
held in cycle n-1, and a register loaded at edge n holds its new value from
cycle n. Port P runs from 0 to 3 and VC v from 0 to 7, and the pair index of
port P and VC v is i = 8P + v. T(c) is the value of the top's 48-bit
timestamp in cycle c. Every counter wraps at its width.


Top ports
---------

The header, VC-status and scan pins of port P lie on the south edge under
slice P. The root flags leave from the middle of the north edge, next to the
clock, reset and test pins. The export stream and the register port are on
the east edge, and the top's own scan chains on the west edge.

==============  =====  ===  ============  =====  ==================================================
Port            Width  Dir  Clock         Edge   Meaning
==============  =====  ===  ============  =====  ==================================================
clk             1      in                 north  core clock, 1.0 GHz
rst_n           1      in   asynchronous  north  core reset, active low
test_clk        1      in                 north  test clock, 400 MHz, toggles in shift mode only
test_mode       1      in   static        north  0 selects functional mode, 1 selects shift mode
scan_en         1      in   static        north  scan enable, 0 in functional mode and 1 in shift mode
hdrP_valid      1      in   clk           south  a header is present on hdrP_desc
hdrP_desc       96     in   clk           south  header descriptor of port P
vcP_occupancy   48     in   clk           south  queue occupancy of VC v in bits 6v+5:6v
vcP_stall       8      in   clk           south  bit v is high while VC v has no downstream credit
root_flag       32     out  clk           north  bit i is high while pair i is a congestion root
exp_valid       1      out  clk           east   export beat valid
exp_ready       1      in   clk           east   collector takes the beat
exp_data        64     out  clk           east   export beat
exp_last        1      out  clk           east   high on the second beat of a record
reg_clk         1      in                 east   register port clock, 100 MHz, asynchronous to clk
reg_rst_n       1      in   asynchronous  east   register port reset, active low
csr_req         1      in   reg_clk       east   register request
csr_write       1      in   reg_clk       east   1 for a write, 0 for a read
csr_addr        16     in   reg_clk       east   byte address, bits 1:0 ignored
csr_wdata       32     in   reg_clk       east   write data
csr_ack         1      out  reg_clk       east   register acknowledge
csr_rdata       32     out  reg_clk       east   read data, valid while csr_ack is high
scanP_in        8      in   shift_clkP    south  scan inputs of slice P's eight chains
scanP_out       8      out  shift_clkP    south  scan outputs of slice P's eight chains
scan_top_in     8      in   shift_clk0    west   scan inputs of the top's eight chains
scan_top_out    8      out  shift_clk0    west   scan outputs of the top's eight chains
==============  =====  ===  ============  =====  ==================================================

Every output is driven from a register. The scan outputs are tied low in the
RTL and are connected when the chains are stitched in the flow.


Slice ports
-----------

``trc_slice`` has the parameter ``HH_ENTRIES`` (18), which the top never
overrides. Its one clock pin ``clk`` receives ``clk`` in functional mode and
the slice's own shift clock (``shift_clkP``) in shift mode. The slice
registers the header, VC-status, time and register-bus inputs at its pins,
and every output leaves from a register next to its pin.

==============  =====  ===  ======  =====  ====================================================
Port            Width  Dir  Clock   Edge   Meaning
==============  =====  ===  ======  =====  ====================================================
hdr_valid       1      in   clk     south  a header is present on hdr_desc
hdr_desc        96     in   clk     south  header descriptor
vc_occupancy    48     in   clk     south  queue occupancy of VC v in bits 6v+5:6v
vc_stall        8      in   clk     south  bit v is high while VC v has no downstream credit
scan_en         1      in   static  south  scan enable
scan_in         8      in   clk     south  scan chain inputs
scan_out        8      out  clk     south  scan chain outputs
clk             1      in           north  clk in functional mode, shift clock in shift mode
rst_n           1      in   clk     north  synchronous reset, active low, registered by the top and again inside
time_now        32     in   clk     north  timestamp bits 31:0, one cycle behind the top's timestamp
epoch_now       1      in   clk     north  epoch bit, aligned with time_now
epoch_roll      1      in   clk     north  high in the first cycle of each epoch, aligned with time_now
rec_ready       1      in   clk     north  the top takes a record beat
rec_valid       1      out  clk     north  record beat valid
rec_data        32     out  clk     north  record beat
rec_last        1      out  clk     north  high on the fourth beat of a record
cong_backed_up  8      out  clk     north  filtered backed-up state of each VC
cong_stalled    8      out  clk     north  filtered credit-stall state of each VC
cfg_req         1      in   clk     north  one-cycle register request
cfg_write       1      in   clk     north  1 for a write
cfg_addr        10     in   clk     north  slice register address
cfg_wdata       32     in   clk     north  write data
cfg_rdata       32     out  clk     north  read data
slice_id        2      in   static  north  port number P, tied by the top
==============  =====  ===  ======  =====  ====================================================

``rst_n`` drives only the slice's reset registers, one for each unit group,
which load it at every edge. Every slice register that has a reset value
takes it at each edge that follows an edge at which ``rst_n`` was sampled
low, that is, one edge after the pin (release 1.x: at the same edge). Pipeline data registers (the time and key stages,
SRAM data, forwarding words, record-queue entries and ``rec_data``) have no
reset value and reload during reset, and no output or state that they feed
is used before reset ends. The VC input register resets to zero occupancy and
no stall.


Header descriptor and VC status
-------------------------------

A header is taken whenever ``hdrP_valid`` is high, one per port per cycle,
with no backpressure. The descriptor is ignored while the valid bit is low.

=====  =======  ===================================================================
Bits   Field    Use
=====  =======  ===================================================================
63:0   key      flow key, hashed into the sketch and copied into records
66:64  vc       VC of the flit
95:67           route and length fields, not used by the tracer (unread inputs)
=====  =======  ===================================================================

The VC status is sampled every cycle whatever the header valid bit.
``vcP_occupancy[6v+5:6v]`` is the queue occupancy of VC v, and
``vcP_stall[v]`` is high while VC v has no downstream credit.

The top only buffers the header and VC-status pins, so a header or VC status
sampled at the top's pins at edge t is captured by slice P's input register
at the same edge t. The time inputs of the slice are registered next to its
north pins at the same edge, so a header carries the ``time_now`` and
``epoch_now`` that the slice's time input register holds in cycle t.


Start-up, time and epochs
-------------------------

Let F be the first edge at which ``rst_n`` is sampled low, and R the first
edge at which it is sampled high again. ``rst_n`` passes a two-flop
synchronizer and a core reset register. It reaches the slices through one
more register above each slice and the slices' own reset registers, so the
slices enter and leave reset two edges after the top's logic. The register
core, which serves the register port, is held in reset from the top's first
reset edge until the slices' last one.

==============================================  =================
Event                                           Edge or cycle
==============================================  =================
top logic takes reset values                    edges F+3 to R+2
register core takes reset values                edges F+3 to R+4
slice logic takes reset values                  edges F+5 to R+4
``exp_valid`` and ``root_flag`` low             from cycle F+3
timestamp, epoch counter and epoch cycle are 0  cycle R+2
first edge at which the core accepts a request  R+5
first header accepted                           sampled at R+5
first VC status counted by the VC filters       sampled at R+5
==============================================  =================

The timestamp counts every cycle from then on, so T(c) = c - R - 2 for
c >= R+2. ``time_now`` at the slice pins is T(c-1) in cycle c, and the
slice's input register holds T(t-2) in cycle t. A header sampled at the top's
pins at edge t >= R+5 therefore carries

    time_now = T(t) - 2 = t - R - 4 (modulo 2^32)

and the first accepted header carries 1. Headers sampled at edges F+5 to R+4
are ignored. A header sampled before F+5 can have partly entered the slice,
but its effects are cleared by the reset.

The epoch length is L = max(``EPOCH_LENGTH``, 16). The epoch cycle counts 0
to L-1. At the edge that ends a cycle in which the epoch cycle is L-1 or more
(compared with the L held in that cycle), the epoch cycle returns to 0,
``EPOCH_COUNT`` increments, ``epoch_now`` toggles and ``epoch_roll`` is high
for the first cycle of the new epoch. With L unchanged since reset, the cycle
with timestamp T lies in epoch floor(T / L), and ``epoch_now`` is that number
modulo 2. ``time_now``, ``epoch_now`` and ``epoch_roll`` reach the slices
through the same registers, so a header whose ``time_now`` is tau carries the
epoch of timestamp tau, and the first header of epoch k (tau = kL) sees
``epoch_roll`` high. A testbench that writes ``EPOCH_LENGTH`` follows the
epoch cycle with the new L from the cycle given in section Register writes
while flits flow.


Path record
-----------

Slice P samples the N-th, 2N-th, 3N-th and later valid headers since reset,
with N = max(``SAMPLE_INTERVAL``, 16). A sampled header becomes a 128-bit
record once its estimate is known.

=======  ==========  =================================================================
Bits     Field       Content
=======  ==========  =================================================================
127:96   time        ``time_now`` carried by the header
95:32    key         flow key, ``desc[63:0]``
31:30    port        ``slice_id``
29:27    vc          ``desc[66:64]``
26:21    occupancy   occupancy of that VC, captured at the same edge as the header
20:6     estimate    the header's estimate (minimum of its four new sketch counts)
5        epoch       the header's epoch bit
4:0      sequence    samples taken before this one since reset, dropped ones included,
                     modulo 32 (the first sample after reset carries 0)
=======  ==========  =================================================================

A record enters the slice's two-entry record queue six edges after its header
was captured. If the queue holds two records in the cycle before, the record
is dropped and ``DROP_COUNT`` increments. A record that is leaving the queue
at that edge does not make room. Records are never lost once queued, except
by a core reset.

Record link (slice to top)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A record crosses as four 32-bit beats on ``rec_data``: beat 0 carries bits
127:96, beat 1 bits 95:64, beat 2 bits 63:32 and beat 3 bits 31:0 with
``rec_last`` high. A beat moves at an edge at which ``rec_valid`` and
``rec_ready`` are both high. ``rec_valid``, ``rec_data`` and ``rec_last``
hold until the beat moves, and ``rec_valid`` does not wait for
``rec_ready``. The top may change ``rec_ready`` in any cycle. The top holds
each link in its own 128-bit register and drops ``rec_ready`` after a last
beat until it has written that record into the FIFO.

Export stream
~~~~~~~~~~~~~

Each record leaves as exactly two 64-bit beats: bits 127:64 first with
``exp_last`` low, then bits 63:0 with ``exp_last`` high. A beat moves at an
edge at which ``exp_valid`` and ``exp_ready`` are both high. ``exp_valid``,
``exp_data`` and ``exp_last`` hold until that edge, except in a core reset.
The output registers load at every edge at which ``exp_ready`` is high or
``exp_valid`` is low, with no register on ``exp_ready``, so a beat is sent
once and ``exp_valid`` does not wait for ``exp_ready``. While ``exp_ready``
stays high and records are waiting, ``exp_valid`` stays high and one record
leaves every two cycles.

Records leave in the order in which the FIFO write arbiter takes them from
the four link registers, where link P holds the records of port P. A link is
a candidate from cycle n, where n is the edge at which its last beat moves,
until the edge at which its record is written. In every cycle in which there
is a candidate and the FIFO holds fewer than 512 records, the arbiter writes
the record of the first candidate at or after its start link, counting
upward and wrapping from link 3 to link 0. The start link is 0 after a core
reset and becomes g + 1 (modulo 4) at each edge that writes from link g. It
does not change in a cycle without a write. For example, when all four links
become candidates at the same edge with the start link at 2, the records
leave in the order of ports 2, 3, 0 and 1, and the start link is 2 again
afterwards.

Records of one port leave in their sampling order. A testbench that does not
follow the cycle at which each link fills can match records by port, time and
key. ``EXPORT_COUNT`` increments at the edge at which a second
beat moves.

A core reset lowers ``exp_valid`` at edge F+3, even in the middle of a
record. The collector must therefore apply this rule: a beat with
``exp_last`` low that follows an accepted beat with ``exp_last`` low starts a
new record, and the earlier beat is discarded. A record whose first beat was
taken before the reset is never completed.


Event log entry
---------------

Each change of a root flag is written into the 256-entry event log.

======  ===========  ===========================================================
Bits    Field        Content
======  ===========  ===========================================================
63:16   time         T(c) of the logging cycle c (see Root flags and the event log)
15:11   pair         pair index i = 8P + v
10      state        new root state, 1 when the pair became a root
9:0                  zero
======  ===========  ===========================================================


Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The master raises
``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``, and holds all
four unchanged until ``csr_ack`` rises. It then lowers ``csr_req``.
``csr_ack`` falls after ``csr_req`` has fallen, and the master raises the next
request only after ``csr_ack`` is low. ``csr_rdata`` is valid while
``csr_ack`` is high, and carries zero after a write. Addresses are byte
addresses and ``csr_addr[1:0]`` are ignored. An unmapped read returns 0 and
an unmapped write is ignored. A read changes nothing but the holding
register named in the map, except for two reads with side effects: an
``EXPORT_PEAK`` read restarts the peak register (release 1.1 and later), and
a ``LOG_STATUS`` read clears the log wrap flag (release 2.1 and later). Every
write is idempotent.

The master must not lower ``csr_req`` before ``csr_ack`` has risen, except
when ``reg_rst_n`` is asserted. A testbench checks with an assertion that
``csr_write``, ``csr_addr`` and ``csr_wdata`` stay stable throughout each
request up to ``csr_ack`` rising.

Transfer timing
~~~~~~~~~~~~~~~

The request is registered on ``reg_clk``, crosses into the core through a
two-flop synchronizer, and the acknowledge returns the same way. Address,
data and direction cross as qualified data. Let a be the ``reg_clk`` edge at
which ``csr_req`` is sampled high, with the register port out of reset and
its acknowledge synchronizer low, and let k be the first ``clk`` edge later
than a. A ``clk`` edge at the same instant as a counts as earlier than a, and
a testbench should place ``reg_clk`` edges between ``clk`` edges.

=================================================================  =============================
Step                                                               Edge
=================================================================  =============================
core accepts the request                                           A, the first edge >= k+2 at
                                                                   which the core is out of
                                                                   reset and idle
top register written, top register value of cycle A taken          A+1
slice samples ``cfg_req``                                          A+1
slice register written, slice register value of cycle A+1 taken    A+2
log RAM read (``LOG_LO``)                                          A+2
core acknowledge and read data set                                 A+4
``csr_ack`` rises with ``csr_rdata``                               b+2, where b is the first
                                                                   ``reg_clk`` edge after A+4
=================================================================  =============================

With the core idle and out of reset, ``csr_ack`` rises at ``reg_clk`` edge
a+3. If ``csr_req`` is sampled low at ``reg_clk`` edge d, ``csr_ack`` falls
at edge d+3, and the next request can be sampled from edge d+4. In silicon
each synchronizer can add one edge of its receiving clock.

Resets at the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core gives no new acknowledge while in reset. Its acknowledge and read
data registers clear only once the synchronized request is low, whether the
core is in reset or not. A core reset therefore never withdraws an
acknowledge, and ``csr_ack`` can rise or stay high during a core reset for a
transfer that the core completed before it. A request that the core had not
acknowledged when its reset began is carried out after the reset, because the
master still holds it. The first such access is accepted at edge A = R+5. A
core reset returns every core register to its reset value, including values
written by transfers that were acknowledged before it.

A core reset that comes in any cycle of a write is therefore seen as the
write done once or not at all. The register core enters reset at the same
edge as the top's units, so a top register write whose write cycle falls on
or after that edge is lost with the unit's state, and a write before it is
cleared by the same reset. A slice register write that reaches the slice
before the slice's reset edges (F+5 on) is cleared by them. In both cases
the core has not acknowledged the write, and the master's held request is
carried out again from R+5, so after the reset the register holds the
written value once. A write that was acknowledged before the reset leaves
the register at its reset value.

Let B be the first ``reg_clk`` edge at which ``reg_rst_n`` is sampled low and
Q the first at which it is sampled high again. The register port logic takes
reset values at ``reg_clk`` edges B+2 to Q+1: ``csr_ack`` and ``csr_rdata``
are low and the request register is clear. The core sees the request fall and
completes its side of the handshake. A transfer in progress is carried out
once or not at all. A read with a side effect that the core has accepted
keeps that effect when the reset discards its acknowledge, and the value
that it returned is lost (sections Peak FIFO level and Log wrap flag). A
request that is still high when the reset ends is sampled from edge Q+2 as a
new transfer, so its ``csr_ack`` rises at edge Q+5 at the earliest.

``rst_n`` must be held low for at least 16 ``clk`` cycles with ``clk``
running. ``reg_rst_n`` must be held low for at least 4 ``reg_clk`` cycles
with both clocks running. When both are asserted together, as at power-up
and after shift mode, ``rst_n`` must rise no earlier than ``reg_rst_n``,
because the core must not leave reset while the register port's request
register still holds its power-up value.


Register map
------------

Top registers (core domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits not listed read as 0 and are ignored on a write. RW registers read back
the value stated, which is also the value in use.

=======  ===============  ===  ==========  ==============================================================
Address  Name             Acc  Reset       Content
=======  ===============  ===  ==========  ==============================================================
0x0000   ID               RO   0x54524321  [31:8] constant 0x545243, [7:0] revision: [7:4] base release,
                                           [3:0] metal release (0x21 for release 2.1, 0x20 for 2.0,
                                           0x01 in 1.x)
0x0004   EPOCH_LENGTH     RW   65536       [31:0] epoch length in cycles, reads back max(value, 16)
0x0008   EPOCH_COUNT      RO   0           [31:0] epochs ended since reset, bit 0 equals ``epoch_now``
0x000C   TIME_LO          RO   0           copies the 48-bit timestamp into the time holding register,
                                           returns bits 31:0 of the copy
0x0010   TIME_HI          RO   0           [15:0] bits 47:32 of the time holding register
0x0014   ROOT_COUNT       RW   256         [15:0] root filter length in cycles, reads back max(value, 64)
0x0018   ROOT_FLAGS       RO   0           [31:0] the 32 root flags
0x001C   LOG_STATUS       RO   0           [7:0] index of the next entry to be written, [8] the log has
                                           wrapped since the core reset or, from release 2.1, since the last
                                           read of ``LOG_STATUS``
0x0020   LOG_INDEX        RW   0           [7:0] entry read by LOG_LO
0x0024   LOG_LO           RO   0           copies entry LOG_INDEX into the log holding register,
                                           returns bits 31:0 of the copy
0x0028   LOG_HI           RO   0           bits 63:32 of the log holding register
0x002C   EXPORT_LEVEL     RO   0           [9:0] records in the FIFO, 0 to 512
0x0030   EXPORT_COUNT     RO   0           [31:0] records whose second beat has left
0x0034   EXPORT_PEAK      RO   0           [9:0] highest ``EXPORT_LEVEL`` since the core reset or since the
                                           last read of ``EXPORT_PEAK`` (release 1.1 and later)
=======  ===============  ===  ==========  ==============================================================

Reset values are decimal unless written in hexadecimal. The holding
registers reset to zero. ``EXPORT_LEVEL`` counts records held in the FIFO
RAMs, and not those already moved into the export prefetch buffer or the
output registers. The timing of ``LOG_STATUS[8]`` is given in the section
Log wrap flag below.

``EXPORT_PEAK`` exists from release 1.1. In release 1.0 address 0x0034 is
unmapped and reads as 0. Its timing is given in the section Peak FIFO level
below.

Addresses with ``csr_addr[15:12]`` = 4 + P reach slice P: ``csr_addr[11:2]``
becomes ``cfg_addr``, so slice P's register a is at 0x4000 + 0x1000 P + 4a.
The other addresses not listed above are unmapped.

Slice registers
~~~~~~~~~~~~~~~

======================  =================  ===  =====  ===========================================================
cfg_addr                Name               Acc  Reset  Content
======================  =================  ===  =====  ===========================================================
0x000                   SAMPLE_INTERVAL    RW   1024   [15:0] sampling interval N, reads back max(value, 16)
0x001                   ADMIT_THRESHOLD    RW   64     [14:0] heavy-hitter admission threshold
0x002                   OCC_THRESHOLD      RW   48     [5:0] occupancy at or above which a VC is backed up
0x003                   FILTER_CYCLES      RW   32     [15:0] VC filter length in cycles, reads back max(value, 1)
0x004                   FLIT_COUNT         RO   0      [31:0] valid headers since reset
0x005                   SAMPLE_COUNT       RO   0      [31:0] samples taken since reset
0x006                   DROP_COUNT         RO   0      [31:0] samples dropped since reset
0x007                   VC_STATUS          RO   0      [7:0] backed_up, [15:8] stalled
0x100 + 4i              HH_STATE(i)        RO   0      {valid[31], epoch[30], count[14:0]} of heavy-hitter entry
                                                       i, and copies the whole entry into the holding register
0x100 + 4i + 1          HH_KEY_LO(i)       RO   0      key[31:0] of the holding register
0x100 + 4i + 2          HH_KEY_HI(i)       RO   0      key[63:32] of the holding register
0x100 + 4i + 3                             RO   0      reads 0
======================  =================  ===  =====  ===========================================================

The entry index i runs from 0 to ``HH_ENTRIES`` - 1 (0x100 to 0x147). The
holding register is one per slice, resets to zero and holds the entry of the
last HH_STATE read, whatever index a later key read names. For example,
slice 2's HH_STATE(3) is at 0x6000 + 4 x 0x10C = 0x6430.

Slice register bus
~~~~~~~~~~~~~~~~~~

``cfg_req`` is a one-cycle pulse with ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` valid in the same cycle, all driven from registers in the top.
If the slice samples ``cfg_req`` at edge e, a write loads the register at
edge e+1 and a read takes the value held in cycle e. ``cfg_rdata`` carries
the result from edge e+2 until the next request's result replaces it. A write
returns zero on ``cfg_rdata``. ``cfg_rdata`` resets to zero. Requests can
come in consecutive cycles.


Concurrent requests
-------------------

Flits sharing a sketch word or lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every valid header increments one 15-bit counter in each of the four sketch
rows, and none is lost or counted twice, whatever the spacing of headers
that share a word or a lane. Rows are indexed by the H3 hashes defined in
the Nonthra-TRC Specification, section Hash functions. The counter of row j
and index x seen by a header of epoch number e is the number of headers of
the same slice, epoch e and index x in row j, up to and including this one,
saturated at 32767. Headers of older epochs count zero. The estimate is the
minimum of the four counters. This holds for back-to-back headers, headers
that share a word but not a lane, a word idle for a whole epoch, the first
epoch after reset and headers in flight across an epoch roll.

Heavy-hitter table
~~~~~~~~~~~~~~~~~~

A header captured at edge t updates the heavy-hitter table at edge t+6 with
key K, estimate E and its epoch bit ep. The lookup sees the table as updated
at edge t+5, including the previous header's update.

1. If a valid entry holds K, whatever its epoch, it takes count E and epoch ep.
2. Otherwise, if E >= ``ADMIT_THRESHOLD``, the lowest-index free entry (invalid,
   or valid with epoch different from ep) takes {1, ep, K, E}. With no free
   entry, the entry with the smallest count (the lowest index among equals)
   is replaced if its count is less than E.
3. Otherwise nothing changes.

A flow is never held in two entries. At the slice's roll edge (the edge that
ends the cycle in which the slice's time register holds ``epoch_roll`` high,
edge kL + R + 5 for epoch k with L unchanged) every valid entry whose epoch
bit equals the new ``epoch_now`` is cleared, except an entry that a header
updates at that same edge. Reset clears every entry. A roll clears only the
valid bit, so HH_STATE(i) then returns the entry's old epoch and count with
bit 31 low, and HH_KEY_LO(i) and HH_KEY_HI(i) return its old key. A reset
zeroes the whole entry.

Register writes while flits flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A is the core's accept edge of the transfer (see Transfer timing).

==================  =================================================================
Register            Takes effect
==================  =================================================================
SAMPLE_INTERVAL     for headers sampled at the top's pins at edge A+2 or later
ADMIT_THRESHOLD     for headers sampled at edge A-3 or later (their table update is at
                    A+3 or later)
OCC_THRESHOLD       for VC status sampled at edge A+2 or later
FILTER_CYCLES       in the VC filter from cycle A+2
EPOCH_LENGTH        in the time base from cycle A+1, whose timestamp is A - R - 1
ROOT_COUNT          in the root detector from cycle A+1
LOG_INDEX           from cycle A+1
==================  =================================================================

The sampler compares its running count with N - 1 and samples when the count
is equal or greater, so a lower N can make the next header a sample. If the
epoch cycle is already L - 1 or more in cycle A+1 under the new L, the epoch
ends at edge A+2. The filters of the VC monitor and the root detector behave
the same way when their length is lowered.


Register reads while flits flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A top register read returns the value held in cycle A, and a slice register
read the value held in cycle A+1. ``TIME_LO`` therefore returns
T(A) = A - R - 2. ``FLIT_COUNT`` and ``SAMPLE_COUNT`` count headers sampled at
the top's pins at edges up to A. ``DROP_COUNT`` counts drops up to edge A+1.
``HH_STATE(i)`` returns the entry as updated at edge A+1, with the key copied
from the same cycle, so an entry replaced at edge A+2 or later is still read
whole in its old form, and the key words read later come from the holding
register even if the entry has since changed.

Peak FIFO level
~~~~~~~~~~~~~~~

Let L(c) be the value that an ``EXPORT_LEVEL`` read accepted at edge c
returns, which is the FIFO level held in cycle c. An ``EXPORT_PEAK`` read
accepted at edge A returns the highest L(c) for c from S to A-1. S is the
accept edge of the previous ``EXPORT_PEAK`` read or R+4 of the last core
reset (section Start-up, time and epochs), whichever is later. A read
accepted at R+5, the first edge at which the core accepts a request,
therefore returns 0.

L(A) is never part of the value returned at A. It starts the next interval,
so the peak register holds L(A) from edge A+1 and rises from there, and no
level is lost between two reads that the core accepts. A rise of the level
at edge A is therefore returned only by the next read. A fall at edge A
leaves the higher level in the value returned at A, and the next interval
starts from the lower one. A read that follows another with no change of
level between them returns that level.

A core reset clears the peak register at the register core's reset edges,
F+3 to R+4.
A read after the reset returns 0 unless a record was written at an edge
before its accept edge. A register-port reset alone leaves the peak register
as it is. A read that the core has accepted starts a new interval even when
the register-port reset discards its acknowledge, because the transfer is
then carried out once. If the master still holds ``csr_req`` after that
reset, the read is carried out again as a new transfer (section Resets at
the register port), and the highest level of the first interval is never
returned. The peak register is a scan register like any other, so shift
mode leaves it undefined until the core reset is applied. Writes to
``EXPORT_PEAK`` are ignored and do not start a new interval.

``EXPORT_LEVEL`` counts only records in the FIFO's RAMs. The two prefetch
slots and the output registers hold up to three more records, which have
left the RAMs but not the stream. While ``exp_ready`` is held low and those
three places are full, L therefore rises by one at each write of the
arbiter and never falls, and in any cycle L lies between the records
written less the records exported less 3 and the records written less the
records exported.

Log wrap flag
~~~~~~~~~~~~~

``LOG_STATUS[8]`` tells software that the event log has started to
overwrite its entries. The log wraps at edge w when it loads the entry of
logging cycle w-1 at index 255, so the next-entry index is 255 in cycle w-1
and 0 from cycle w (section Root flags and the event log). At each edge e
the flag takes the value of the first row whose condition holds.

=================================================  ===========  =============
Condition at edge e                                Flag from    Releases
                                                   cycle e
=================================================  ===========  =============
core reset edge of the top logic (F+3 to R+2)      0            all
the log wraps at edge e                            1            all
a ``LOG_STATUS`` read was accepted at edge e-1     0            2.1 and later
none of the above                                  unchanged    all
=================================================  ===========  =============

In release 2.0 the flag is therefore set by the first wrap after a core
reset and stays set until the next core reset. From release 2.1 it reports
the wraps since the last ``LOG_STATUS`` read. A read accepted at edge A
returns the flag and the index held in cycle A, and clears the flag at edge
A+1. A wrap at edge A+1, whose entry is logged in cycle A, takes priority
over the read. The read then returns index 255 with the flag as it was in
cycle A, the flag is 1 from cycle A+1, and the next read returns it. A wrap
at edge A or earlier is returned by the read and cleared at A+1. No wrap is
lost between two reads whose values reach the master, and several wraps
between two reads are returned as one.

The core accepts each transfer once, at A, however many core cycles the
register port holds ``csr_req`` high (section Transfer timing). A read
therefore clears the flag once, at edge A+1, which ends the cycle in which
its read data are taken, just as an ``EXPORT_PEAK`` read restarts the peak
register once. A wrap at any later edge sets the flag again, also while the
master still holds the request or ``csr_ack`` is high, and only the next
``LOG_STATUS`` transfer clears it. A write to ``LOG_STATUS`` is ignored and
leaves the flag as it is, and so do reads of every other register,
``LOG_LO`` and ``LOG_HI`` included.

A core reset clears the flag at edges F+3 to R+2, whatever read or wrap
falls in the same cycle. A read that the core accepted and had not
acknowledged when its reset began is carried out again from R+5 (section
Resets at the register port) and returns 0 in bit 8. The flag is a scan
register, so shift mode leaves it undefined until the core reset is applied.

A register-port reset alone leaves the flag as it is. A ``LOG_STATUS`` read
that the core has accepted is carried out once even when the register-port
reset discards its acknowledge, so the flag is cleared at A+1 and the value
that the read returned never reaches the master. A wrap that only this value
reported is lost, exactly as an ``EXPORT_PEAK`` read cut off in the same way
loses the highest level of its interval (section Peak FIFO level). A wrap
at A+1 still leaves the flag set. If the master still holds ``csr_req``
after the register-port reset, the read is carried out again as a new
transfer and returns the flag as it stands at that transfer's accept edge.
A read that the register-port reset cuts off before the core accepts it is
not carried out and leaves the flag as it is.

Root flags and the event log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``backed_up[v]`` follows the raw condition (occupancy >= ``OCC_THRESHOLD``)
once the condition has differed from it for ``FILTER_CYCLES`` consecutive
cycles, and ``stalled[v]`` follows ``vc_stall[v]`` in the same way. If VC
status sampled at edges t to t+F-1 differs from the state, the state changes
at edge t+F (F = 1 gives a change one edge after sampling). The top
registers both vectors once, so the root condition of pair i in cycle c is
``backed_up & !stalled`` as the slice held it in cycle c-1. ``root_flag[i]``
changes at the edge that ends the ``ROOT_COUNT``-th consecutive cycle in which
the condition differs from the flag.

A flag change at edge e marks pair i pending in cycle e. In every cycle c the
log writer selects the first pending pair at or after its round-robin
pointer, wrapping from 31 to 0. At edge c+1 the entry (with time T(c) and the
pair's root flag of cycle c) is loaded into the log RAM's input register at
the next-entry index, the pair's pending mark clears, the pointer moves to
the pair after it, and the next-entry index increments. The RAM writes the
entry at edge c+2. Cycle c is the logging cycle of the entry. A lone change
at edge e is therefore logged with time T(e). Because ``ROOT_COUNT`` reads
back no lower than 64, a pair is always logged before it can change again,
even with all 32 pairs pending.

A ``LOG_LO`` read takes the log RAM's input register at edge A+1 and the RAM
reads at edge A+2. No entry is selected in cycle A, and selection resumes in
cycle A+1. The read returns the entry as written by all selections up to edge
A. An entry whose index a ``LOG_STATUS`` read has already reported is always
complete for a later ``LOG_LO`` read. The log RAM is not cleared by reset, so
an entry never written since power-up reads as undefined data, and entries
written before a core reset stay readable until overwritten.

FIFO full
~~~~~~~~~

The FIFO holds 512 records. When it is full the arbiter stops writing, the
link registers stay full, ``rec_ready`` stays low, and each slice's record
queue fills. Later samples are then dropped and counted in ``DROP_COUNT``.
Which samples are dropped depends on the cycle at which space returns, so a
testbench finds them by matching each port's records, in order, to its
samples by time and key. The gaps in the sequence numbers show the drops only
while a port drops fewer than 32 samples in a row. After the
stream drains, exported plus dropped records equal ``SAMPLE_COUNT`` for each
port. With the FIFO never full, no record is dropped, even with every port
sampling at N = 16.


Shift mode
----------

Shift mode is entered with ``clk``, ``reg_clk`` and ``test_clk`` stopped low,
by raising ``test_mode`` and then ``scan_en``. The top makes four shift clocks
from ``test_clk``: ``shift_clkN`` passes test clock pulses 4m + N + 1,
counting the first pulse after ``test_mode`` rose as pulse 1. Each shift
clock therefore has a period of 10 ns, rises N x 2.5 ns after
``shift_clk0``, and rests low. Slice P's eight chains run on ``shift_clkP``,
and the top's eight chains, including the register port's flops, on
``shift_clk0``. ``scanP_in`` is sampled at the rising edge of ``shift_clkP``
and ``scanP_out`` changes after it. Every chain of a slice has the same length
within one flop. All three clocks must again be stopped low before
``test_mode`` falls, and both resets must be applied before functional use.
