P3: lower placement density
===========================

P1's trial route overflowed on met1 and met2 in the channels, so P3 asked
whether the cells were packed too tightly. It repeated P1 with
``PLACE_DENSITY = 0.47`` in place of 0.58, given on the make command line,
which spreads the cells over nearly all of the free area at the 44%
outline. Synthesis and floorplan were unchanged.

::

   met1            381626        302588           79.29%             7 /  2 / 18206
   met2            333881        281821           84.41%             1 /  8 / 21897
   met3            248353        159869           64.37%             4 /  1 / 2244
   met4            155985         70208           45.01%             1 /  5 / 2438
   Total          1119845        814486           72.73%            13 / 16 / 44785

   detailed place report_worst_slack   worst slack max -3.41
   Startpoint: bin_path/fit_unit/unwrap_phase[6]$_DFF_P_
   Endpoint: bin_path/fit_unit/product_low[26]$_DFF_P_

The overflow did not move (44,785 against 44,351), and the longer wires cost
2.8 ns of slack on the fit's one-stage per-bin product. Density is not the
cause, and 0.58 stays.

The congestion report locates it. Of the 26,855 overflow units that the
report lists, 22,103 sit in routing cells that lie wholly inside a macro's
outline, where every signal layer is blocked (11,780 horizontal, 10,323
vertical), only 1,166 in cells cut by a macro edge, and 3,586 in the free
area. The router therefore takes nets across the macros once the channels
around them are full, and the channels, not the macro pins, are short of
tracks. The first analysis, made while P4 was set up, put the overflow on
the macro edges, where the pins are. P4 tested that reading.

The fit's per-bin product and the cross-spectrum's partial products got
one more pipeline stage each (commit 1b014ec), since both sat at the top of
the slack reports.
