A1: first full pass of stepping A0
==================================

A1 takes the frozen RTL (commit 81d4e2a) through the whole flow on the third
floorplan (P6a's settings) with the spares and the nine scan chains, to GDS,
and runs the full sign-off in both modes. It was run with
``make flow-place`` and ``make flow-cts``, the global route of
``flow/global_route.tcl``, the flow's ``route`` and ``make flow-finish``
(eight threads each) from commit 14247ac (the flow scripts; RTL as frozen), in a work
folder of its own; every figure below comes from that run unless a row says
otherwise.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Synthesized cells
     - 50,951 standard cells and 10 macros
   * - Standard-cell area at synthesis
     - 508,358 um2 (2,509,309 um2 with the macros)
   * - At the floorplan, after scan replacement
     - 558,040 um2; 574,781 um2 with 3% for spares
   * - Utilization, plan's definition
     - 43.9% of 1,308,673 um2 (``check_floorplan.tcl``: PASS)
   * - Die and core
     - 2622.00 by 1311.04 um (3.4375 mm2); core 16.56 16.32 2605.44 1294.72
   * - Spares
     - 2,829 cells in 123 clusters on a 120 um grid (``flow/spares.tcl``)

Placement
---------

Detailed placement: worst setup slack -0.85 ns, total -9.89 ns at ss with
ideal clocks; the placement check passed with 7,760 of 7,760 scan flops in
the nine chains (956 or 957 on ``clk``, 105 on ``axi_clk``). The trial global
route of this placement (``make flow-trial-route``) overflowed by 18,286
with the platform's 20% track reserve, 15,190 of it (83.1%) inside the
macro outlines; with 10% reserved the same placement gave 8,093, 7,132 of
it over the macros, from 312 nets.

.. image:: a1-trial-congestion.png

The map (``scripts/congestion_map.py`` on the trial route, 20% reserve)
shows where: over ``ref_bank0``, ``ref_bank1`` and ``twiddle`` in the north
row, whose nets run east and west between the register region and the
central channel, and over ``fb_bank3`` and ``eq_coef`` in the south row.
A route over a macro has no track (the SRAMs block met1 to met4), so every
such gcell counts as overflow. The nets that cross are the AXI slave's
read data, the CORDIC's and the fit's, and a few port nets.

Clock tree
----------

The tree builder made 992 clock buffers for ``clk`` and its nine gated
branches and for ``axi_clk``. ``flow/cts_post.tcl`` then hangs each SRAM
clock pin on its capture flops' leaf through a ``clkbuf_1`` and a delay
cell, puts one delay cell after the ``axi_clk`` port, reads the SDC again
with the tree built, and repairs timing: 71 setup endpoints (worst -1.27 ns
before, +0.003 ns after) and 1,238 hold endpoints (1,371 hold buffers, most
at the macros' data and address inputs). The delay cells are chosen after
repair, each trial timed with a fresh wire estimate.

Its first version chose the cells before repair, timing each trial with the
estimate of the nets as they were before the cell went in; after repair all
ten macros lay 40 to 240 ps beyond the 300 ps limit at ss. In the version
that stands, the clock check on the tree database (placement estimates) gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - ss 1.60 V 100 C
     - ff 1.95 V -40 C
   * - SRAM clock lag behind its capture flops (window)
     - 155 to 221 ps (hold + 50 ps is below 0)
     - 18 to 86 ps (window from 11 to 16 ps)
   * - ``clk`` register insertion, mean
     - 4.367 to 5.913 ns, 5.054 ns
     - 1.665 to 2.307 ns, 1.940 ns
   * - ``clk`` skew (limit 360 ps)
     - 1,086 ps, FAIL
     - 468 ps, FAIL
   * - ``axi_clk`` insertion, mean, skew
     - 4.707 to 5.347 ns, 5.016 ns, 144 ps
     - 1.848 to 2.122 ns, 1.980 ns, 80 ps
   * - mean insertion, ``clk`` against ``axi_clk`` (limit 50 ps)
     - 38 ps
     - 40 ps

The core tree's skew comes from its nine clock gates: the gated branches
are balanced against the free ones only coarsely.

Global route
------------

The global route after the tree (``flow/global_route.tcl``), with 10% of
the tracks reserved and the tree's non-default rules taken off:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            349732        226293           64.70%            10 /  1 / 6311
   met2            325032        241041           74.16%             1 /  4 / 4168
   met3            249141        139748           56.09%             9 /  1 / 1194
   met4            161035         56798           35.27%             1 /  5 / 639
   Total          1084940        663880           61.19%            21 / 11 / 12312

Three attempts before it were stopped, each for a step that did not end in
the time of the pass:

* the flow's own step with the non-default rules left on: the router took
  them off two nets at a time, after 30 passes each, four rounds in 35
  minutes;
* the flow's own step with its repair on the route: repair_design took 15
  minutes, legalization then moved cells up to 422 um, and the
  incremental route after it ran on one thread for over 25 minutes; with
  the repair skipped, the step stopped on GRT-0116 at its incremental
  route after power recovery, which it runs without ``-allow_congestion``;
* the project's step with the antenna repair of the POST hook: 7,793
  diodes, then an incremental reroute of 9,020 nets on one thread for over
  15 minutes.

The pass therefore goes on with no repair on the route and no antenna
repair; sign-off counts what that leaves.

Timing on the global route (``estimate_parasitics -global_routing``, all
corners loaded in one session): worst setup -6.95 ns, total -777.33 ns at
ss; worst hold -0.67 ns at ff. The worst setup path runs from
``regs/ack`` (``clk``) to the AXI read-data enables (``axi_clk``): a
1.30 pF net behind a ``buf_4`` reaches a 4.6 ns slew, and the
``o21ai_2`` after it takes 6.8 ns. On ``clk`` the worst are the butterfly
units' clock-gate enables from the core reset synchronizer (-2.07 ns) and
the output stream's slot registers (-1.94 ns). The worst hold misses are
shift paths (SCD) in the AXI slave (-0.67 ns) and the reference capture
(-0.22 ns). These are the nets that repair on the route would have
buffered.

Detailed route and GDS
----------------------

Detailed routing was capped at its first passes (``DETAILED_ROUTE_END_ITERATION
= 1``, which runs passes 0 and 1): 159,225 violations after pass 0, 122,334
after pass 1 (about 30 minutes for both). A run capped at five passes was stopped in pass
0 at 110,372 violations and 80%, since each pass took about 15 minutes.
The router's antenna check after it: 1,548 nets, 1,640 pins. The flow's
final report (its own SPEF, all corners in one session): worst setup -10.17
ns, total -1,596.28 ns; smallest periods 15.50 ns on ``clk`` and 21.13 ns on
``axi_clk``. Fill, the final database and the GDS were written
(``6_final.odb``, ``6_final.gds``).

.. image:: layout.png

The picture (``make layout-picture``) shows the two macro rows and the
central channel; the routing and the met5 straps cover the logic.

Own checks
----------

Each of the project's own checks was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/scan_shift.py``
     - the tree netlist with one SCD pin moved to another net
     - ``chain 8: not traceable ... SCAN SHIFT FAIL``
   * - ``scripts/check_clocks.tcl``
     - the placed database, before any tree
     - 13 failures (skew 57,705 ps, every macro outside its window)
   * - ``scripts/check_placed.tcl``
     - a placed database with one chain cut
     - ``chain 6 ... 129 flops``, 6,932 of 7,760 in the chains
   * - ``scripts/congestion_map.py``
     - a missing report; a file that names no overflow box
     - ``CONGESTION MAP FAIL`` for each
   * - ``scripts/check_spares.tcl``
     - the floorplan database, before the spares
     - ``FAIL spares: 0 spare cells and 0 spare flops``
   * - ``scripts/xcheck.py``
     - the RTL with ``out_stream``'s slot flags held instead of reset
     - ``rtl: 2000 passed, 200 failed ... XCHECK FAIL``
   * - ``scripts/check_floorplan.tcl``
     - the floorplan database before macro and pin placement
     - 19 failures; before this run the pin-layer item passed with no pin
       placed, and now fails there

On the clock-tree database (``4_cts.odb``) and its netlist, and on the
synthesized netlist, before routing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, tree netlist
     - PASS: nine chains (956, 957 x 7, 105 flops), each shifted through with
       16 extra bits, 0 wrong
   * - four-state reset, RTL and synthesized netlist
     - PASS: RTL, and the netlist 2,200 checks, 0 failed
   * - floorplan
     - PASS (utilization 43.9%)
   * - spares
     - area 21,926 um2, 3.22% of the 680,230 um2 of other cells: PASS;
       every one of 61,864 cells within 100 um of a spare (farthest 75.9
       um): PASS; 246 spare flops on ungated ``clk`` leaves and in the
       chains: PASS; reset spare flops within 100 um of 9,730 of 9,730 fit
       cells: PASS, of 524 of 583 register-file cells (89.9%, limit 90%):
       FAIL
   * - clocks
     - as in the table under Clock tree: the macro windows and the
       insertion match pass, the core tree's skew fails at both corners

On the final database and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - PASS: all nine chains, 0 wrong
   * - four-state reset, final netlist
     - FAIL: 2,000 checks pass, 200 fail, all on ``scan_out`` (unknown
       after reset, since each chain now ends on a datapath flop without
       reset; the synthesized netlist ties ``scan_out`` low)
   * - spares
     - as on the tree database: one FAIL, reset spares near 524 of 583
       register-file cells (89.9%)
   * - clocks, routed database with the sign-off run's parasitics
     - ss: 7 of 10 macros inside their window; ``fb_bank0`` 365 ps,
       ``fb_bank3`` 453 ps and ``ref_bank1`` 319 ps over 300 ps; ``clk``
       insertion 4.702 to 7.052 ns (mean 5.464, skew 1,854 ps),
       ``axi_clk`` 4.887 to 7.212 ns (mean 5.364, skew 1,810 ps), means 100
       ps apart: FAIL (6). ff: 9 of 10 inside, ``eq_coef`` 11 ps against
       15 ps; skew 712 ps (``clk``) and 856 ps (``axi_clk``), means 2 ps
       apart: FAIL (3). The unrepaired long clock-leaf wires of the route
       move every window from where the tree step set it.

The global route's congestion map (``scripts/congestion_map.py`` on the
route's report, 12,204 overflow in its entries, 86.9% over the macros):

.. image:: a1-route-congestion.png

Sign-off
--------

``signoff run signoff/aligner.toml -j 8 --record`` on the final database
and GDS, both modes, at ss, tt and ff, took about 15 minutes and ended
``SIGNOFF FAIL``: 17 checks passed (lock, design, size, bench, coverage,
mutants, gatesim, equiv, placement, parasitics, corners, macros, exceptions,
constrained, sdc, power, goals), 12 failed and 4 had nothing to judge
(frozen, rebuilt, levels, faults; record wrote ``runs/signoff.csv`` for
the first time). Each miss is a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - coverage
     - 99.29% of lines, 97.15% of branches
   * - mutants
     - 100% of 30, 90% of 20 in control (survivors 103 and 108, W5)
   * - power
     - 129.8 mW on the bench workload
   * - slack, setup
     - func: -13.64 ns at ss (798 of 17,187 endpoints, 2,143 ns in all),
       -4.37 ns at tt (35 endpoints), met at ff; shift: met
   * - slack, hold
     - -1.23 ns at ss, -0.84 ns at tt, -0.49 ns at ff, in both modes, on the
       AXI slave's shift paths (``write_address_held`` to
       ``write_data_held``/SCD)
   * - worst setup path
     - ``regs/ack`` to ``axi_slave/s_axi_rdata[1]``/DE, through a
       1.43 pF net behind ``axi_slave/place20720`` (``buf_4``)
   * - electrical
     - 3,075 slew and 116 capacitance misses at ss, 493 and 18 at ff
   * - clocks
     - clock slew up to 2,245 ps at tt (241 pins); port-register skew
       1.50 ns (``axi_clk``) and 0.83 ns (``clk``) at ss
   * - routing
     - met1 spacing 10,018, met2 4,202, met3 3,248, met4 1,232, cut rules
       and more (``routing/violations.txt``)
   * - drc
     - m1.2 15,819, m2.2 6,083, m3.2 2,772, m1.7 1,541, m4.1 1,246,
       m2.7 370, ct.2 338 and smaller counts; fill absent from the GDS
   * - lvs
     - 1,481 shorts; 12,853 and 625 wires touching the two SRAM kinds'
       inner met1; fill absent from the GDS
   * - antenna
     - 1,548 nets
   * - grid, ir
     - 164 supply pins of the SRAM-clock and AXI delay cells on no net, so
       the drop was not counted (ir: ERROR)
   * - structure
     - two constant outputs and four unread inputs, as the interface
       specifies; ``[[allow]]`` entries added after the run
   * - crossings
     - the shift-mode reset entry matches no crossing of ``axi_rst_n``
   * - rtl
     - 156 of 7,609 registers' next states differ from the RTL
       (``bin_path.xspec_unit.low_carry`` first), not yet examined
   * - goals
     - pair cycles 13,638, macro area, die aspect 1.9999: pass

What this pass shows, in order of cost to the next one:

* the floorplan's channels cannot carry the nets between the rows and the
  central channel: the route crosses the macros, detailed routing cannot
  finish, and the long detours leave the slew, capacitance and setup
  misses, since repair on the route did not end under that overflow;
* ``flow/cts_post.tcl`` left its delay cells off the supply nets
  (``global_connect`` is now in it);
* the SRAM clock windows held after the tree but not on the routed
  database: three macros at ss and one at ff lie outside (see Own checks).
