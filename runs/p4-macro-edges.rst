P4: bank edges against the routing cells
========================================

A first reading of P3's congestion report put most of the overflow in
routing cells of zero capacity along the macro edges. P4 tested whether the
offset of the banks' west edges within the 6.9 um routing cells set that
capacity. ``flow/macros.tcl`` was changed
in a scratch copy of commit dfa6628 so that every bank's west edge lay
0.8 um short of a routing cell boundary (its east edge then 3.4 um into its
cell), moving each bank by at most 3.45 um. Everything else was as in P1.

::

   detailed place report_tns          tns max -14.15
   detailed place report_worst_slack  worst slack max -1.44
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (291, 124) usage=65535 limit=3000

Placement moved (slack -1.44 ns against -0.61 ns in P1, on the same RTL),
and the trial route stopped in its 25th extra iteration on an overfull edge
at (2,008, 856) um, the south-east corner of the north row at ``fb_bank1``.
The change did not relieve the congestion, so it was not committed. The
finer count in the P3 record agrees: the overflow lies inside the macro
outlines, on nets that cross the macros because the channels are full.
The next floorplan has to give the channels more tracks or carry fewer
wires through them, and the per-bin path's area is the other lever (W3 in
the design review).
