P6: third floorplan, narrow channels held to 25%
=================================================

P5 found the cells that the placer had pushed into the macro rows' channels
driving nets to the far side of the die, over the macros. P6 keeps P5's
netlist and outline and changes two things, both in the placement guides:

* every channel of a row narrower than 100 um gets a partial blockage of
  25% density over its whole length, beside the soft blockage at its mouth
  (``flow/guides.tcl``). The two wide north channels, planned for the
  register file and the feedback capture, stay open.
* the global placer runs without routability inflation
  (``GPL_ROUTABILITY_DRIVEN = 0``), since in P5 that inflation raised its
  target density to 0.81 and spread the cells into the rows again.

Two runs were made side by side from P5's synthesis with ``do-floorplan
do-place`` and the trial route, five threads each: P6a with both changes,
P6b with the guides only.

::

   P6a  met1            298866        185139           61.95%             5 /  1 / 2623
   P6a  met2            279779        197942           70.75%             1 /  3 / 1628
   P6a  met3            211154        117967           55.87%             5 /  0 / 804
   P6a  met4            131016         42214           32.22%             0 /  2 / 85
   P6a  Total           920815        543262           59.00%            11 /  6 / 5140

   P6b  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (370, 2) usage=65535 limit=2200

.. list-table::
   :header-rows: 1

   * - Run
     - Central channel
     - South row channels
     - North row channels
     - Worst slack at placement (ns)
     - Overflow
   * - P5
     - 387,955 um2
     - 93,800 um2
     - 140,820 um2
     - -0.95
     - 35,477
   * - P6a
     - 456,812 um2
     - 43,268 um2
     - 111,572 um2
     - -2.05
     - 5,140
   * - P6b
     - not measured
     - not measured
     - not measured
     - not measured
     - route stopped (GRT-0229)

P6a cut the overflow by a factor of seven. What is left lies around
``ref_bank1`` and ``twiddle`` in the north row and ``fb_bank2`` and
``fb_bank3`` in the south row, on the wrapper nets of those banks, the
CORDIC and the fit, and on the register file's write data to ``eq_coef``.
P6b, with inflation, stopped in the router's extra iterations on an
overfull edge under ``eq_coef`` at the die's south edge, as P4 did.

The worst paths of P6a were the equalizer's byte products, four full-adder
levels at 1.2 ns each and a carry-propagate add in one stage (13.2 ns of
arrival). They were split over two stages, and the fit's bit select was
taken off its multiply (commit 81d4e2a). P6a's settings are the third
floorplan and the one that stands; the full pass A1 takes it from there.
