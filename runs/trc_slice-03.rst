trc_slice-03: first clock tree
==============================

State: c584d26, the placed slice of trc_slice-02 (24,010 cells, 55.7%
utilization), with chains stitched by clock net and instance name. The tree
was built with both corners loaded and the platform's clock wire estimate,
then the port budgets were taken from the built tree and timing was repaired.

Results
-------

The timing report on ``cts.odb`` (SS, placement estimate) gave::

    setup wns 17.6 ps, tns 0.0 ps
    hold wns 35.1 ps, tns 0.0 ps
    17.6      4  rst_n      g_row[2].u_row.u_flags.u_flags_gate.u_icg/ENA
    18.2      5  rst_n      u_heavy_hitter.g_entry[3].u_entry.u_gate.u_icg/ENA

Hold repair inserted 2,773 buffers, 6.7% of the cell area against the
specification's 8%, and 844 of them drive SI pins.

Diagnosis
---------

The worst setup paths run from ``rst_n``, which has 300 ps of input delay, into
the enables of the clock gates. They were the worst at placement too and only
lost the tree's insertion delay, so they are a budget matter and not a
placement one.

Chains stitched by name join flops that lie far apart and hang on different
leaves of the tree. The skew between neighbours on a chain then exceeds the
short QN to SI delay, which is why almost a third of the hold buffers sit on
scan inputs.

Fix
---

The chains are stitched again after global placement, inside each clock-gate
group and in placement order (trc_slice-04). The tree is estimated with M5's
resistance instead of the platform's 51 ohm/um.

=============================  ============
Figure                         trc_slice-03
=============================  ============
setup WNS, SS (ps)             +17.6
hold WNS, SS (ps)              +35.1
hold buffers                   2,773
hold buffers on SI             844
hold buffer area               6.7%
=============================  ============

Not checked: the fast corner was not reported separately, and the database
was overwritten by trc_slice-04, so its tree could not be compared leaf by
leaf with the later one.
