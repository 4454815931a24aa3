trc_slice-17: the release 2.0 slice, first build
================================================

State: commit f897b1f (release 2.0 RTL with the twelve slice reset registers,
the spare stage after global placement) built in a development folder at 7
threads from synthesis to GDS and views, then signed off at commit e487bc6
(the release 2.0 testbench) with ``--record`` in both configurations. The
slice finished from its routed database, as in release 1.x, without the ECO
stage.

Reset registers and spares
--------------------------

Synthesis kept the twelve reset registers apart (``g_reset[0]`` to
``g_reset[11]``, each a ``DFFHQNx1``), and the slice has 24,319 cells after
synthesis against 24,266 in release 1.x. The spare stage inserted 24 groups::

    spares: 23832 own cells, 24 groups on 4 by 6, free area 7420.2 um2, pitch 17.58 um
    scan: spare flops per chain 3 3 3 3 3 3 3 3

and the chains came to 678 flops (chains 0 to 5) and 677.

Worst setup path
----------------

The release 1.x path from the ``rst_n`` pin into the VC monitor's clock-gate
enables is gone. The worst setup path at SS now starts at the ``rec_ready``
input and ends in the record queue's output register:

=====================  ====================================================  =========
Build                  Worst setup path at SS                                Slack
=====================  ====================================================  =========
trc_slice-15 (1.x)     ``rst_n`` to ``u_vc_monitor.g_vc[0].u_stalled``       +5.3 ps
                       clock-gate enable
trc_slice-17           ``rec_ready`` to ``u_record_queue.rec_data[26]``      +25.6 ps
=====================  ====================================================  =========

The ``rec_ready`` input passes four hold buffers of the boundary hold margin
before the queue's beat logic.

Failures
--------

::

    SIGNOFF FAIL trc_slice (not signed off): 27 passed; failed: slack, electrical

* electrical: 22 scan-enable pins read up to 335.0 ps of slew at SS against
  320 ps (``key_c0[61]$_DFF_P_/SE`` and the other header key registers), all
  on ``net2974``, one ``BUFx5`` driving 85 loads. In trc_slice-15 the same
  part of the scan-enable tree was a ``BUFx6f`` on 58 loads. Placement sized
  the tree from its estimate and nothing after routing judges its slew.
* slack: hold at FF is -1.0 ps on ``epoch_roll`` to ``roll_c0`` (one of
  11,228 endpoints, with the boundary hold margin of -25 ps), against +3.9 ps
  in trc_slice-15.

The shift variant failed on the same two items::

    SIGNOFF FAIL trc_slice-shift (not signed off): 26 passed; failed: slack, electrical

Everything else passed, among it equivalence, LVS, DRC (no judged marker),
the bench, coverage (100% lines and branches), mutants (28 of 30 and 18 of
20 control mutants) and gate-level simulation. Setup +25.6 ps (SS), power
32.44 mW, drop 0.298%, clock slew 55.3 ps at TT, port skew 32.6 ps, cell
area 4,423.2 um2 (62.2%).

Fix
---

Both misses are of the kind that the top's routed ECO repairs on extraction,
and the slice had no such stage. From commit c3b6dae the slice finishes from
the ECO stage as well (trc_slice-18).
