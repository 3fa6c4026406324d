P1 and P2: first placement and trial global route
=================================================

P1 took the full RTL (two butterfly units, ten macros) through synthesis,
floorplan and placement on the designed floorplan, and then a trial global
route of the placed database. P2 repeated it with Booth-mapped multipliers
from Yosys. Both were run from commit f939b5c with ``make flow-checks``,
``make flow-place`` and ``make flow-trial-route``, eight threads.

Synthesis and outline
---------------------

Synthesis gave 102,818 cells and 592,047 um2 of standard cells, against the
plan's estimate of about 38,000 cells. The per-bin path dominates: the
CORDIC (107,121 um2), the equalize pass (102,411 um2), the fit (84,486 um2)
and the cross-spectrum (70,884 um2), while each butterfly unit is about
62,000 um2. With scan flops swapped in the cells take 636,657 um2, and
``flow/outline.tcl`` sized the outline to 2692.84 by 1346.40 um, 43.8% by
the plan's definition with the 3% of spares counted.

The count is set by the per-bin path, not by the butterflies. One unit
would save about 10,000 cells, leave the design near 92,000, and break the
limit of 15,000 cycles a block pair, so ``BUTTERFLIES`` stays at 2.

Timing at placement
-------------------

::

   detailed place report_tns       tns max -1.20
   detailed place report_worst_slack   worst slack max -0.61
   Startpoint: bin_path/xspec_unit/fb_re[10]$_DFF_P_
   Endpoint: bin_path/xspec_unit/product_low[3][23]$_DFF_P_

The worst paths are the one-stage 16 by 8 partial products of the
cross-spectrum and the per-bin multiply of the fit. At -0.61 ns the design
is within the 5% of the period that this stage allows. Fast-corner hold at
global placement was +0.109 ns.

Trial global route
------------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            381144        299898           78.68%             7 /  2 / 18148
   met2            333881        272801           81.71%             2 /  8 / 21765
   met3            248353        153872           61.96%             4 /  2 / 1975
   met4            155985         64303           41.22%             1 /  6 / 2463
   Total          1119363        790874           70.65%            14 / 18 / 44351

The route fails. The overflow sits on met1 and met2, in the channels
between the macros and along their mouths, where the placer spilled the
datapath once the central channel was full at the target density of 0.58.
met4 is 41% used. With the stronger layer adjustment of 0.45, 0.35, 0.35
and 0.1 the overflow rose to 75,166. The congestion map is
``congestion_p1.png``.

``scripts/cut_count.tcl`` (``make flow-cut``) counts the signal nets whose
pins lie on both sides of a vertical cut, every 50 um, against the
horizontal met1 and met3 tracks that the macros leave open there. The
busiest cut is in the reference group, not in the central channel:

::

   busiest cut x   766.6 um:   1072 nets, open height  354.2 um,   1562 horizontal met1 and met3 tracks,  68.6%

Across the central channel the crossing nets take 50% to 69% of the
horizontal tracks before local wiring, so the overflow comes from local
wiring and pin access in the dense channels rather than from the nets
that cross the block.

P2 used ``SYNTH_OPERATIONS_ARGS = -booth``: 79,508 cells and 505,997 um2,
but slack after repair fell to -1.33 ns (TNS -23.22 ns) and the trial route
on its smaller outline overflowed by 85,400. It was reverted.

What follows
------------

The 44% outline does not route with this RTL, which carries about 30% more
standard-cell area than the plan and 2.7 times its cell count. This is the
first of the three floorplans that the plan allows. The causes to work on
are the per-bin path's area and the local density of the placement, since
met3 and met4 keep spare capacity. The outline is not frozen.

The layout picture ``layout.png`` is the OpenROAD GUI image of the P1
placement, scaled to 800 pixels with ImageMagick's ``convert``. Not run:
clock tree, detailed routing, parasitics, IR drop.
