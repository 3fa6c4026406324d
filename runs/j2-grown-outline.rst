J2: macro rows turned by port, and the outline grown by 20%
============================================================

Run F4a left 50,562 overflow after the tree. Its congestion report, read
net by net against the placed database, put the largest single share on the
feedback banks' own nets (fb_bank3 2,325, fb_bank1 1,333): every bank faced
port 0 east, so the 32 um gaps between fb_bank1, fb_bank3 and the core edge
held the wires of a write port, while the write logic stood in the central
channel. The nets ran up the narrow gaps and, where those were full, across
the macros.

Changes, all judged at the global route after the tree:

* The feedback banks are turned (MXR90 north, R270 south), so each group
  faces port 0 towards the middle column and the end gaps face a read port
  only (H0 to H2 sized the gaps from pin counts).
* A reviewer with no part in the change (design review FR10 to FR16) found
  that ``dout0`` drives nothing, so gaps are sized from live wires with the
  rest shared out evenly (J runs), that timing-driven placement left the
  buffers of a fenced read net 845 um away (fixed in ``flow/fences.tcl``),
  and that the crossing budget still fails the central channel at 44%.
* The outline was grown at 2:1 beside the 44% run: 10%, 15% and 20% of
  area, scripts unchanged, four threads each.

::

   trial route on the placed database (flow-trial-route), 30 passes
   J0  44%   Total 1084476  700955  64.64%  14 / 20 / 25601
   K0  44%, every gap but the bay at 25% density       25,275
   J1  +10%  Total 1350102  646362  47.88%   8 /  9 /  8329
   J2  +20%  Total 1619421  602112  37.18%   2 /  5 /   704
   M20 +20%, fb_bank0 turned back east                  3,676

   global route after the tree (flow/global_route.tcl), 30 passes
   J0   Total 1084636  767051  70.72%  20 / 24 / 39020   setup -43.28 ns
   J1   Total 1350582  709394  52.53%  11 / 12 / 14936   setup -40.75 ns
   J15  Total 1473049  709721  48.18%  17 / 14 / 12728
   M15  Total 1472701  730227  49.58%   9 / 10 / 12086
   J2   Total 1619894  675025  41.67%   5 /  6 /  2586   setup -13.79 ns
   M20  Total 1619904  696359  42.99%   6 /  8 /  5782

   J2's database, 100 passes
   Total 1619894  671473  41.45%   6 /  5 /  1138

J2's remaining overflow lies in the north-east: 1,919 of 2,515 listed
units are horizontal congestion over fb_bank0 and fb_bank1, on fb_bank0's
own nets (739), the per-bin path (485) and the feedback capture (243).
fb_bank0's write logic stands east of the macro, by the feedback crossbar,
while its port 0 faces the bay. Turning it back east (M20, M15) moved the
crossings onto twiddle and fb_bank1 and overflowed more, so J2's rows
stand. In K0 and N20 (the gaps held to 25%) the AXI slave's long-wire
buffers lined up along twiddle's east edge and their nets crossed twiddle.

No outline routes cleanly with these scripts. 44% misses by far (J0 39,020
after the tree, against 12,312 for run A1's floorplan), and the trend of J1
to J2 put the smallest grown step near 20%. We took J2 (2872.24 x 1436.16
um, 29.0% utilization) to detailed routing, with 100 router passes, and
left the last overflow to detailed routing (below). The die-area goal
and the zero-overflow bar of the global route stay open.

A2 and A2S: routing and sign-off
--------------------------------

Run A2 took J2's database (copied into the base variant) through the
project's global route with 100 passes, on eight threads: 1,963 overflow,
the router stopping its passes at 70::

   [WARNING GRT-0230] Congestion iterations cannot increase overflow, reached the maximum number of times the total overflow can be increased.
   Total          1619894        673235           41.56%             4 /  5 / 1963

The map (``runs/a2-route-congestion.png``, ``scripts/congestion_map.py``
on this route) puts 87% of the overflow inside macro outlines, nearly all of
it in horizontal bands across the upper half of fb_bank0 and fb_bank1: nets
that join the top of the bay, the top of the gap between the two banks and
the east edge gap run straight across the banks. Read against A2S's
database, 658 of the listed units in that area are fb_bank0's own nets
(port 0 faces the bay, its write logic stands in the gap east of the
macro, about 200 um of each net runs across the bank) and 352 are the
feedback capture's long-wire buffers at the top of that gap (for example
fb_capture/wire20583 at 2252, 1248 um driving data[51] at 2394, 805 um).
The next floorplan step is a strip fence for each bank's port-0 logic on
its port-0 side, as the read strips have, and room in that gap's top for
the feedback pins' buffers.

Detailed routing, set to 20 passes, left 100,236, 69,099 and 64,446
violations after passes 0 to 2, about 13 minutes each, and was stopped.
Run A2S routed the same global route on seven threads with five passes and
no antenna repair after them (``DETAILED_ROUTE_END_ITERATION=4``,
``SKIP_ANTENNA_REPAIR_POST_DRT=1``), and the flow's finish wrote the GDS::

   [INFO DRT-0199]   Number of violations = 21394.
   Short                0  10684     12   3779      0    721    185

14,201 of the 16,025 markers in the router's report lie outside the
macros, and 8,854 of them in one 400 um square (x 1400 to 1600 um, y 600 to
1000 um) where the control box, the bay's mouth and the fit unit meet. That
square, not the macro crossings, is the next cause to work on.

The whole sign-off ran on A2S and ended ``SIGNOFF FAIL``: 18 checks
passed, and the one failure was the stale pending row of the rtl check,
which now passes (row removed). Open with A2S's figures: grid, routing,
antenna, ir, drc (m1.2 3,976, m4.1 1,320, m2.2 980, m3.2 335; the fill now
passes), lvs, slack, clocks, electrical and goals (die area). It was run
as ``signoff run signoff/aligner.toml -D variant=a2s --record`` (figures in
``runs/signoff.csv``), and the own checks ran on its database: floorplan, spares (reset spares near 554 of 585 register
cells, 94.7%), scan shift (nine chains) and the four-state check pass; the
clock check fails. The B1 rehearsal on A2S finds every tap and lacks one
buffer of 20 near the register file (A1: 22 buffers and 11 four-input
gates).

=========================  ===========================  ==========================
Figure                     Run A1 (first floorplan)     Run A2S (grown outline)
=========================  ===========================  ==========================
Global route overflow      12,312                       1,963
Router violations          122,334 after two passes     21,394 after five passes
Setup at ss                -13.64 ns                    -19.70 ns
Hold at ss / ff            -1.23 / -0.49 ns             -1.255 / -0.427 ns
Antenna nets               1,548                        1,864
clk skew, routed, ss       1,854 ps                     1,388 ps
B1 spares missing          33                           1
=========================  ===========================  ==========================

After the tree J2 had setup -0.004 ns on placement estimates, hold met with
the 0.1 ns margin after 303 hold buffers, and mean insertions of 5.587 ns
(``clk``) and 5.620 ns (``axi_clk``) at ss.

C2 built J2's tree again with ``-balance_levels``: the same tree (same mean
insertions, same 303 hold buffers), so it was not kept.

Not done: the H runs were stopped after placement once the live-wire count
was known, and N20 was stopped after the tree, so neither has a route after
the tree.
