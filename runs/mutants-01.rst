mutants-01: testbench against the surviving mutants
===================================================

State: ``signoff run --only lock,design,bench,coverage,mutants`` at 3 threads
on both levels, with the testbench of commit b8e98f0 and the RTL of release
1.0. The last sign-off runs at both levels had left five survivors of the 50
mutants drawn in the slice and four of the 50 drawn in the top. Each was run
on the sign-off's mutated design with ``+signoff_mutant=N`` to see what it
changes at the ports.

Caught
------

Top mutant 14 inverts bit 0 of the FIFO write arbiter's next start link, so
that four links filled at one edge leave in the order 0, 1, 3, 2. The
interface left the order between ports free, and the testbench matched
records by port. The Nonthra-TRC Interface, section Export stream, now gives
the arbiter's rule, and the export run ends with 20 rounds in which one to
four ports take their sixteenth header in the same cycle, so that their links
fill at the same edge, and checks the order of the exported records against
the rule::

   BENCH FAIL 10417000 edge 10417: export: links 1111 full from start 0 left in the order '{'h0, 'h1, 'h3, 'h2}, expected '{'h0, 'h1, 'h2, 'h3}

Top mutant 1 keeps the ``touched`` flag of word 98 in row 3 of slice 2 set
across every roll, and slice mutant 21 clears the ``touched`` flag of word
115 in row 1 one cycle after its write. Each affects one word of one row,
which the sketch run did not reach: its idle-word sweep looked at row P on
port P only, and its last-header cases used six random keys. The sweep now
takes every word of every row on every port, in 16 pipelined batches of 32
words that are each written in one epoch of 560 cycles, left idle in the
next and read in the one after, with a crowd that raises the other three
rows. The last-header cases run in epochs of 19 cycles, one per word, with
keys that fall in that word in all four rows::

   BENCH FAIL 22878000 edge 22878: port 2 estimate of the sample at time 5679: expected 1, seen 2
   BENCH FAIL 16850000 edge 16850: port 0 estimate of the sample at time 2697: expected 2, seen 1

Not caught
----------

The remaining survivors change nothing at the ports, or nothing within
2^32 cycles of a core reset. This was found by reading the RTL and by running
every bench run with each of them, all passing. It was not proved.

==========  ======================================  ==================================================================
Mutant      Change                                  Reason
==========  ======================================  ==================================================================
top 26      clock inverted at the clock gate of     The gate's latch then follows the enable while ``clk`` is high and
            entry 0 of slice 1's record queue       the entry loads at the falling edge, half a cycle early, with the
                                                    same enable and the same record, which come from registers. Entry
                                                    0 is written only when it holds no queued record (queue empty, or
                                                    one record held in entry 1), and the link reads it only while it
                                                    holds the oldest record, so no edge reads it in the cycle in which
                                                    it is written.
top 94      ``reset_n`` held at 0 in the enable of  The time holding register then loads bits 47:32 of the timestamp
            the time holding register's gate        in every cycle instead of at a ``TIME_LO`` read and in reset, so
                                                    ``TIME_HI`` shows the current bits instead of those of the copy.
                                                    The two differ only when bits 47:32 change between the two reads,
                                                    first 2^32 cycles (4.3 s) after a core reset. The longest run has
                                                    about 70,000 cycles.
slice 9     bit 1 of row 2's hash index inverted    Every key of row 2 moves to lane l XOR 2 of the same word. Keys
            for every key                           that share an index still share one, the four lanes are handled
                                                    alike, and the flags, forwarding compares and SRAM address use
                                                    the word alone, so every count is unchanged.
slice 28    ``cfg_rdata`` not cleared by reset      The top takes a slice's ``cfg_rdata`` only at the end of a read
                                                    of that slice (edge A+4), one edge after the slice has loaded the
                                                    result (A+3). Requests are accepted only once the slices are out
                                                    of reset, and a core reset that reaches a slice before A+3 also
                                                    stops the top before A+4. ``cfg_rdata`` is a port of the slice,
                                                    which the top-level testbench cannot see.
slice 92    stage c2 of row 1 clocked in every      The extra loads come in cycles with no flit in c1. Every reader of
            cycle                                   the c2 registers is qualified by ``valid_c2``: the forwarding
                                                    compare, and the stage c3 clock gate, so stage c3 takes c2 only
                                                    when it holds the flit loaded at the edge before.
slice 98    stage c3 of row 1 clocked in every      In the same way, the c3 registers feed the forwarding compare,
            cycle                                   which includes ``valid_c3``, and the c4 registers, whose gate
                                                    opens only with ``valid_c3``.
==========  ======================================  ==================================================================

Figures
-------

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
top mutants, all                27 of 30            29 of 30
top mutants, control            19 of 20            19 of 20
slice mutants, all              27 of 30            28 of 30
slice mutants, control          18 of 20            18 of 20
coverage, lines and branches    100%, 100%          100%, 100%
bench runs                      11                  11
simulated time of all runs      320 us              325 us
rtl_simulation_s, top           17.7 s              16.3 s
rtl_simulation_s, slice         17.4 s              18.5 s
==============================  ==================  ==================

The export run grew from 10 to 11 us and the sketch run from 35 to 39 us. The
wall time depends on the load of the machine, which was running a long build
during both runs. The slice's mutant 101 was set aside by rule, as before.
The lock check was not applicable in that checkout.

Gatesim with this testbench was then run on the netlists of the release
build (trc_slice-15 and trc_top-19, synthesized and final), by
``signoff run --only gatesim`` on each configuration of both levels, and
every run passed from every start::

    PASS  gatesim      22 of 22 items passed, 455 s     (trc_slice, and the same for trc_slice-shift)
    PASS  gatesim      22 of 22 items passed, 272 s     (trc_top, and the same for trc_top-shift)

The release build's own sign-off runs used the testbench of commit 262d8f4,
from before these tests, so their mutant figures are the old ones.
