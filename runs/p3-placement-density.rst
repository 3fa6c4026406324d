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

The congestion report explains it. Of the 26,855 overflow units that the
report lists, 22,845 sit in routing cells of zero capacity, that is in the
cells cut by a macro edge, where the macro's pins are. The turned banks
carry their data pins on their west and east edges, and those edges cut
their routing cells at offsets that the placement grid happened to give.
The next run places each bank's west edge 0.8 um short of a routing cell
boundary. The fit's per-bin product and the cross-spectrum's partial
products get one more pipeline stage each, since both sit at the top of
the slack reports.
