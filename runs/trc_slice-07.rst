trc_slice-07: routed ECO for clock and scan-enable slew
=======================================================

State: ``route.odb`` of trc_slice-05, repaired by ``make eco-trc_slice``
(``flow/lib/eco.tcl``) in two sessions. The first extracts the layout and
lists every net with a pin over 280 ps of slew, a tighter limit than the
libraries' 320 ps, because the flow's session reads about 7% less than
sign-off. The second gives each regfile's clock pins a BUFx8 of its own and
moves the far half of each listed net's loads to a new BUFx4, legalizes,
destroys the wires of every net on a cell that moved and routes again.

The first session found the two scan-enable nets::

    eco: 2 nets over their slew limit: net1998 net2709

The second inserted six buffers, moved cells by at most 3.2 um and released
60 nets. Detailed routing then stopped in its third pass, 20 minutes in::

    [INFO DRT-0199]   Number of violations = 991.
    [INFO DRT-0199]   Number of violations = 743.
    [ERROR DRT-1231] Pin g_row\[1\].u_row.new_word_c4\[16\]$_DFF_P_/D does not have access point

No database was written, and the finish stage still reads ``route.odb``, so
the GDS and views are those of trc_slice-05.

Next step: destroy the wires of the nets whose pins have no access point as
well, and route again. Hanging the regfile clock pins on a buffer of their own
belongs in ``reconnect_macro_clocks`` after the tree, where it also removes
most of the regfile hold buffers, and will be moved there at the next build
from placement.

Not checked: timing, slew and drop after the ECO, since it did not complete.
