trc_top-15: the top from an empty build, on the slice views with parasitics
===========================================================================

State: ``make signoff NUM_CORES=7 RECORD=1`` on commit 71c5028 with an empty
build/ folder: the top from synthesis to GDS on the views of trc_slice-12,
the routed ECO in two rounds, the top's views and the hand-off, then
``signoff run`` on the functional configuration and the shift variant side by
side. Both top runs failed two checks, electrical and clocks, with every
other check that had finished passing; the make was stopped while the two
runs were still in their last checks (mutants and DRC), and before the
project's own scripts. Nothing was recorded.

What the new views changed
--------------------------

The tree step delays each slice branch until the slice's registers, at the
mean latency of its view, are clocked with the top's registers at FF. With
the slice's real latency (142.6 ps at FF, where the old views said 104.3) the
branches took 0, 2, 2 and 0 delay buffers, where trc_top-12 had taken 3, 4,
4 and 4::

    clock: u_slice_0 delayed by 0 buffers, registers at 257.6 against 259.2 for the top at FF
    clock: u_slice_1 delayed by 2 buffers, registers at 266.7 against 259.2 for the top at FF
    clock: u_slice_2 delayed by 2 buffers, registers at 265.8 against 259.2 for the top at FF
    clock: u_slice_3 delayed by 0 buffers, registers at 256.9 against 259.2 for the top at FF

The tree step's hold repair inserted 1,298 buffers (1,362 in trc_top-12).
The ECO's first round found 50 shift-mode hold endpoints under 30 ps at SS
and 26 under 10 ps at FF, against 138 and 100 in trc_top-14's first round.

Detailed routing left one marker through its last iterations (trc_top-12's
ended with none); the ECO's reroute step rerouted that net
(``g_link[3].u_record_link.rec_data[22]``), and the routing and LVS checks
passed.

Failures
--------

::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 6 pins over; worst shift_clock_port3332/A 0.4557 ns (at most 0.32), test_mode_west3347/A 0.4388 ns (at most 0.32)
    FAIL  clocks       21 of 22 items passed
        fail port_skew/func/SS/clk: 0.05477 ns (at most 0.05), u_record_fifo.g_slot[1].slot_q[89]$_DFF_P_/CLK at 0.4886, mean 0.4338; 1 of 118 port registers over

The six slew pins lie on three nets, each a long wire from one BUFx4:
``shift_clock_east_net3325`` (269 um from its driver to ``shift_clock_port``),
``test_mode_port_net3340`` (237 um to ``test_mode_west``) and
``test_mode_column_1_net3335`` (a column buffer at the south edge that also
feeds two buffers and the two phase counters near the north edge). Case
analysis holds all three constant, so repair_design leaves them alone, and
the ECO had set them don't-touch. In trc_top-14 the same distribution reached
309 ps and passed; with this placement it did not.

Port skew: the ECO compared each port register's clock arrival at SS, taken
as the capture clock of a hold path (late derate), with the mean of the port
registers (480.8 ps). Sign-off takes the middle of each register's early and
late arrival and the mean of every register on the clock (433.8 ps). The slot
register at 54.8 ps after sign-off's mean was therefore not moved.

Fix (commit 798ce98, trc_top-16)
--------------------------------

The ECO gives each pin of a held net that is over the limit, with the net's
loads within 30 um of it, a repeater halfway along an L-shaped path from the
driver to those loads' centre, on the side that lies outside the slices; and
it measures port registers with the constraints' own procedures, against the mean of
every register. On this build's database the changed step found::

    eco: 116 port registers on clk, mean clock arrival of its registers 433.7 ps at SS, moved up beyond 40.0 ps
    eco: u_record_fifo.g_slot\[1\].slot_q\[89\]$_DFF_P_ 54.8 ps after the mean, moved ...
    eco: held net shift_clock_east_net3325: 1 loads on a repeater at 261.3 128.4, halfway to 393.8 132.4
    eco: held net test_mode_port_net3340: 1 loads on a repeater at 108.4 122.5, halfway to 108.4 3.6
    eco: held net test_mode_column_1_net3335: 4 loads on a repeater at 172.9 65.5, halfway to 172.9 129.4

The stages before the ECO depend on nothing that this commit changed, so the
next ``make signoff`` reran the top from its ECO stage.
