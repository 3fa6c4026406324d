P5: second floorplan, from the speed mapping
============================================

P1 to P4 showed met1 and met2 full wherever the cells stood, with 103,000
cells in 0.59 mm2, twice the cell count that the plan assumed for that area.
The area script of ABC with the adders in plain gates gave a sea of
two-input gates (36,519 ``nand2_1``, 13,534 ``inv_1`` and 13,051
``nor2_1``), each with its own pins and wires. P5 maps the same RTL with
ABC's speed script and the kit's full and half adders (``ABC_AREA = 0``,
the platform's adder map, ``-noabc`` kept), and sizes a new outline from
that synthesis with ``flow/outline.tcl``. This is the second of the three
floorplans that the plan allows. It was run with ``make flow-place`` in a
scratch work folder (seven threads) and the trial route of
``make flow-trial-route``.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Std-cell area (um2)
     - Worst slack after floorplan repair (ns)
   * - area script, adders in gates (P1)
     - 102,808
     - 592,047
     - +0.47
   * - speed script, adders in gates
     - 65,450
     - 534,114
     - not run
   * - speed script, kit adders (P5)
     - 49,279
     - 492,818
     - -0.48

The speed mapping left the fit's shift-and-add multiply 0.9 ns short, with
a 36-way bit select by ``bit_index`` ahead of its 88-bit add. The multiplier
bits now shift out of copies taken in the ``WEIGHT`` state, which removes the
mux from the path and changes no result (bin path unit bench 94,447 checks
and the bench pass, 13,636 cycles a block pair).

``flow/outline.tcl`` gives 542,708 um2 after scan replacement and 558,989
um2 with spares, and a die of 2605.44 by 1302.88 um at 44.1%. The south
row's five channels are 59.8 um wide, against 43.2 um for their wires.

Placement and trial route
-------------------------

::

   detailed place report_worst_slack   worst slack max -0.95
   detailed place report_tns           tns max -32.52

   met1            297903        225987           75.86%             5 /  1 / 16171
   met2            279779        218115           77.96%             1 /  7 / 16051
   met3            211154        128337           60.78%             4 /  1 / 1692
   met4            131016         47518           36.27%             1 /  4 / 1563
   Total           919852        619957           67.40%            11 / 13 / 35477

The worst paths are the equalize pass's partial products, three full-adder
levels at 1.2 ns each ahead of a carry-propagate add, before any timing
repair. The overflow fell from 44,351 to 35,477 but stays far from zero.

The central channel is nearly clean: in 200 um squares of the report, the
band between the rows holds at most 12 overflow units, while the squares
over the macro rows hold up to 1,122. Of the listed overflow, 22,130 units
lie in routing cells wholly inside macros. The nets that cross the macros
were read from the database: a capture flop of ``fb_bank1`` (north-east)
stood in the south row's channel beside ``eq_coef``, a buffer of ``eq_coef``
(south-east) stood in the north row's channel beside ``twiddle``, and the
cross-spectrum's inputs were driven from the channel next to ``fb_bank3``.
The placer had 388,000 um2 of cells in the central channel (49% of it),
94,000 um2 in the south row's channels (about 65% of them) and 141,000 um2
in the north row's, after routability inflation of 27% had raised its target
density to 0.81. Cells in a row's channel with nets to the far side of the
die have no way out but over the macros.

The fix for the third floorplan follows: hold the narrow channels of both
rows to a low density over their length, so that the cells move into the
central channel, which has room, and the channels keep their tracks for the
macro pins. Run P6 tests it.
