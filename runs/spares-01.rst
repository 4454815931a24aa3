spares-01: spare cells and revision ties through placement
===========================================================

State: the release 2.0 RTL with the spare stage and the revision tie
placement, both levels built from synthesis through detailed placement at 3
threads. The top stood first on release 1.x's slice views, whose outline and
pins are unchanged, and last on views of this branch's placed slice, as in
CI. Neither level was taken past placement, so nothing below says
how the spares affect the clock tree, routing or sign-off.

Tie repair and the revision ties
--------------------------------

Synthesis keeps all sixteen revision cells (``TIEHIx1_ASAP7_75t_R`` and
``TIELOx1_ASAP7_75t_R``, eight bits). To learn whether this OpenROAD's
``repair_tie_fanout`` leaves dont_touch cells alone, the floorplan's
dead-logic removal and both tie repairs were run on the top's synthesized
database in four sessions. Tie repair works on the platform's L-flavour ties
only. With the pairs as synthesized it passed over them whether or not they
were dont_touch. With the pairs swapped to the L flavour it replaced all
sixteen when they were free, and left all sixteen when they were dont_touch:

=======================  ============  ===================  ====================
Pairs                    dont_touch    Revision cells left  Ties inserted
=======================  ============  ===================  ====================
R flavour (as built)     no            16                   26 TIELO, 7 TIEHI
R flavour (as built)     yes           16                   26 TIELO, 7 TIEHI
L flavour                no            0                    33 TIELO, 8 TIEHI
L flavour                yes           16                   26 TIELO, 7 TIEHI
=======================  ============  ===================  ====================

The flow therefore sets dont_touch in the top's pre-floorplan script. The
floorplan placed the pairs at x 388.854 um, y 140.670 to 142.560 um, and the
check found them fixed and abutting after detailed placement.

Top chains behind buffers
-------------------------

The first global placement of the top stopped in the spare stage::

   Error: global_place.tcl, 78 scan: 12 spare flops found no chain

Timing-driven global placement had inserted repair buffers (``RSZ-0038
Inserted 806 buffers in 357 nets``), and some of them sit between a flop's
QN and the next scan input. The chain trace stopped at the first such buffer,
so no core-tree flop was a candidate. The trace now passes through buffers
from one chain element to the next, as the floorplan check does, and the
rebuilt top gave ``scan: spare flops per chain 2 1 1 1 1 2 2 2``.

Spacing after legalization
--------------------------

At the top, all twelve grid points fall on a slice or an SRAM and move. With
the moved groups kept half a pitch apart, detailed placement brought two of
them closer than that, and the check failed::

   FAIL spares/spacing nearest neighbours 16.8 to 33.8 um, pitch 33.8 um from 13677 um2 of free rows, expected 0.5 to 1.5 pitches

Moved groups are now kept 0.6 pitches apart, and the check still asks for
half a pitch.

Supplies of dont_touch cells
----------------------------

The slice's CI global placement check then failed on the spares::

   FAIL supply pins 480 unconnected: spare_23_xor/VDD spare_23_xor/VSS spare_23_aoi22/VDD spare_23_aoi22/VSS spare_23_buffer/VDD

The 480 pins are those of the 240 dont_touch spare gates and ties, and the
spare flops, which are not dont_touch, were connected. ``global_connect``
passes over dont_touch cells, and the same held for the sixteen revision
ties of the top, whose supply pins were open in its placed database. The
flow now lifts the mark around a ``global_connect`` for these cells, and the
floorplan check fails on a spare or revision cell without supplies. On the
databases built before the fix it reported ``FAIL spares/supplies`` and
``FAIL revision/supplies``, and on the rebuilt ones both pass, as does the
slice's global placement check.

=====================================  ==================  ==================
Figure                                 trc_slice           trc_top
=====================================  ==================  ==================
own cells at insertion                 23,832              11,760, and 11,778 on
                                                           views of this slice
groups                                 24                  12
free row area                          7,420.2 um2         13,677.3 um2
pitch                                  17.58 um            33.76 um
grid                                   4 by 6, 8 moved     12 by 1, 12 moved
nearest neighbours, placed             15.8 to 19.2 um     16.8 to 33.8 um, then
                                                           20.5 to 33.3 um
chains, placed                         678 (6), 677 (2)    326 (1), 325 (7)
spare flops per chain                  3 on each           1 or 2
=====================================  ==================  ==================

The estimates of the plan were about 19 um and 10 groups at the top. The
slice's pitch is smaller because the rows around the regfiles are cut by the
2 um halo. The top's own cell count at global placement (11,760, against
10,504 at the floorplan) includes the port and repair buffers that global
placement adds, so the top gets 12 groups at about 34 um.

What was not run
----------------

The clock tree, routing, ``make signoff``, the scan shift simulation and the
four-state simulation were not run with the spares in place. The spare lists
of ``make handoff`` were written only from the placed databases, since no
final database exists on this branch. ``make ci`` was not run as a whole.
