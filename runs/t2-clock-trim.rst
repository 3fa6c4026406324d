Runs A13H, T1, T2 and T3: the repair round judged, and a clock trim
===================================================================

All runs here are in the working checkout's build folder on A12's
databases (placement k1 of commit 011d2ee, global route of 6b223a1), not a
clean clone. Sign-off figures are from ``signoff run signoff/aligner.toml
-D variant=<variant>``; clock figures from the own clock check
(``scripts/check_clocks.tcl``) at each corner.

A13H: the committed repair round on A12's route
-----------------------------------------------

The round of commit 6b61ea0 (``flow/eco.tcl`` with ``ECO_ANTENNA = 1``, the
route check's marker nets, no share of tracks reserved, box guides for the
nets that still detour, the round's route ending after pass 9), seven
threads, on A12's final route (variant a13h), then the pin patches, the
fill, the GDS and sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - A12S (before)
     - A13H (after the round)
   * - router violations (sign-off's reading)
     - 124
     - 1,451
   * - the round's own route
     - 
     - 2,096 after pass 7, about 1,900 after pass 9 (log of the round)
   * - antenna nets
     - 504
     - 209 (2,673 new cells, 2,842 nets touched)
   * - setup at ss (func)
     - -0.183 ns
     - -2.457 ns, 30 endpoints
   * - slew misses at ss
     - 684
     - 783 (worst 4.006 ns at a diode's pin)
   * - capacitance misses at ss
     - 6
     - 51
   * - DRC (kit's deck)
     - 81
     - 532 (m1.2 300, m2.2 68, m1.7 67, m4.1 42)
   * - LVS
     - 10 shorts
     - 192 shorts, 873 wires touching an SRAM's inner met1

The round's own extraction read setup at ss -0.024 ns before and -2.091 ns
after, slew misses 607 and 563, capacitance 5 and 45. The round takes
antennas from 504 to 209 nets, and loses on every other class: its
incremental route leaves about 1,900 violations after nine passes, many at
the SRAM edges (the LVS check's inner-met1 faults), and its new cells'
wires lengthen the paths it was to repair. It stays out of ``flow-finish``;
the antenna nets have to be repaired before the detailed route, where a
diode does not disturb routed wires.

The clock trees' spread
-----------------------

The tree builder (``clock_tree_synthesis``, stock settings) builds one
H-tree per clock net: ``clk`` to the nine clock gates (which the placer
puts together at x 1,645 to 1,742 um, y 1,060 to 1,262 um, in the north gap
beside the register file), each gated net, and the free registers'
``clk_regs``. A trial on A12's placement (a script in the build folder, not
committed; placement estimates at ss, the SDC without the flow's corners)
read the spread of each branch after the builder:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Mean arrival
     - Spread
   * - ``clk_regs`` (free registers, whole die)
     - 1,247
     - 6.206 ns
     - 644 ps
   * - ``fb_capture_clk``
     - 139
     - 6.328 ns
     - 98 ps
   * - ``out_clk``
     - 522
     - 6.240 ns
     - 248 ps
   * - ``xspec_clk``
     - 670
     - 5.930 ns
     - 243 ps
   * - ``cordic_clk``, ``eq_clk``, ``unit[0]``
     - 1,205, 1,141, 821
     - 5.800 to 5.820 ns
     - 303 to 357 ps
   * - ``unit[1]``, ``fit_clk``
     - 822, 958
     - 5.685 and 5.625 ns
     - 287 and 303 ps
   * - all ``clk`` registers
     - 7,668
     - 5.889 ns
     - 1,098 ps

The builder's options ``-balance_levels`` and ``-sink_clustering_levels 2``
changed nothing (the first is obsolete in this version). Half the spread
is between the branches' means (5.63 to 6.33 ns), half inside the free
registers' tree, whose leaves span the die.

The trim (``flow/clock_trim.tcl``)
----------------------------------

Each leaf buffer whose registers arrive early gets a chain of delay cells
in front of its input; the leaf buffer keeps driving its registers, so
their clock slew is as before. The delay of each cell is measured once in
front of the earliest leaf (clkbuf_1 258 ps, clkbuf_2 210, clkdlybuf4s15
430, s18 451, s25 585, s50 924, dlygate4sd3 1,200 ps at ss). Each pass
legalizes the new cells, reads every leaf again and gives each early leaf
the largest cell that fits its lag, or a larger master for a cell of its
chain.

* T1 (trial, A12's placement, the builder alone, no SRAM leads): spread
  1,098 -> 295 ps (1,517 cells) with the target read from every leaf; the
  latest leaf rose 6.47 -> 6.61 ns over eight passes. Without legalizing
  between passes, 503 to 615 ps, since the legalizer moved cells by up to
  197 um afterwards.
* T2 (variant c2, commit d5f3eff: the trim right after the builder, before
  the SRAM clock leads and the port buffer): the trim read 264 ps (1,556
  cells), but the clock-tree database read 536 ps at ss and 222 ps at ff in
  the own check (A12's tree: 1,210 ps at ss on the same estimates). The
  latest leaves were those whose chain's last cell also drove the sibling
  SRAM clock leads added after the trim (``clkbuf_leaf_54_clk_regs`` 5.32
  ns behind a clkdlybuf4s18 with fanout 4), and the untrimmed clk_regs
  leaves under ``clkbuf_4_8_0`` became the earliest once the port buffer
  sped the root up. Every SRAM clock inside its window at ss and ff; the
  trees' means 50 ps apart at ss and 101 ps at ff (the AXI chain of three
  cells); setup after the step's repair +0.017 ns with the 0.2 ns margin
  (estimates). T2 went on to the global route and the detailed route
  (below).
* T3 (variant c3): the trim after the port buffer and the leads, each lead
  moving onto its leaf's chain, and the AXI chain of five cells chosen
  twice among the delay cells and clkbuf_1. A first try took its target
  from every leaf and rose with each pass (4.88 -> 5.74 ns in eight passes,
  3,994 cells, 436 ps), because a chained leaf overshoots: a cell behind
  another delay cell sees a slower input than in the table. The target is
  now the latest leaf without a chain, and a late chained leaf gives its
  last cell a smaller master or loses it: 4.688 to 4.999 ns at ss (311 ps,
  1,135 cells) at the trim.

.. list-table:: Own clock check on the clock-tree databases (placement estimates)
   :header-rows: 1

   * - Figure
     - A12's tree
     - T2 (c2)
     - T3 (c3)
   * - clk skew at ss / ff (limit 360 ps)
     - 1,210 ps / not read
     - 536 / 222 ps
     - 257 / 134 ps
   * - means of clk and axi_clk apart at ss / ff (limit 50 ps)
     - not read
     - 50 / 101 ps
     - 15 / 136 ps
   * - SRAM clocks in their window at ss / ff
     - not read
     - 10 / 10
     - 10 / 10
   * - trim cells
     - none
     - 1,556
     - 1,135
   * - setup after the step's repair (estimates, 0.2 ns margin)
     - -0.046 ns (k1)
     - +0.017 ns, 6 hold buffers
     - +0.047 ns, 640 hold buffers

T3's AXI chain of five cells came out worse than T2's three (136 against
101 ps at ff): the core tree slows 2.53 times from ff to ss and the AXI
tree with its chain 2.74 times. The core tree's share of long wires, whose
delay changes less between the corners than a cell's, lowers its ratio;
the AXI tree is compact and its chain is made of cells only, so no choice
among these cells meets both corners. The chain needs a wire share of its
own or cells that scale as the core tree does; not done.

T2: the route and sign-off (T2S)
--------------------------------

T2's clock-tree database went through the project's global route (0
overflow before and after repair, 6,615 diodes, 824 jumpers), the detailed
route on fourteen threads (71,491 violations after the first pass, 752
after the last; A12 68,917 and 750), the pin patches, the fill and the
GDS, then sign-off and the own checks (variant c2):

.. list-table::
   :header-rows: 1

   * - Figure
     - A12S
     - T2S
   * - verdict
     - SIGNOFF FAIL, 21 pass
     - SIGNOFF FAIL, 21 pass; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals
   * - clocks: port-register skew at ss (limit 0.5 ns)
     - 0.548 ns (fail)
     - 0.395 ns (pass)
   * - clocks: clock slew at tt (limit 150 ps)
     - 286.9 ps, 16 pins
     - 191.2 ps at ``spare_3_1_sdfxtp_0``, 4 pins
   * - sign-off's clock skew figure
     - 1.073 ns
     - 0.744 ns
   * - own check: clk skew at ss / ff (limit 360 ps)
     - 1,127 / 428 ps
     - 781 / 254 ps
   * - own check: means apart at ss / ff (limit 50 ps)
     - 56 / 71 ps
     - 8 / 77 ps
   * - own check: SRAM clocks in their window at ss / ff
     - 10 / 7
     - 10 / 9 (ref_bank3 13 ps against 14 at ff)
   * - setup at ss (func)
     - -0.183 ns, 2 endpoints
     - -1.231 ns, 16 endpoints
   * - hold (worst, ff)
     - +0.059 ns
     - +0.028 ns
   * - slew / capacitance misses at ss
     - 684 / 6
     - 638 / 4
   * - antenna nets
     - 504
     - 528
   * - router faults (sign-off's reading), DRC, LVS shorts
     - 124, 81, 10
     - 127, 77 (m4.1 52, m4.2 12, m1.2 11, m2.2 2), 12
   * - power, of it clock
     - 129.08 mW, 15.54 mW
     - 131.12 mW, 17.70 mW
   * - static IR drop
     - 20.23 mV
     - 20.45 mV (1.14%)
   * - placed cells
     - 71,997
     - 73,310

The trim closes the port-register skew and halves the clock pins over the
slew limit; the own check's skew at ss is 781 ps on the routed database
against 536 ps on the tree's estimates (T2's trim ran before the SRAM
leads; T3 fixes that; its routed database is not yet judged). The worst setup path is the equalizer's
``product_high[3][0]`` to ``equalized_im[32]``, as on A12S, but its data
path is 12.33 ns at ss against 11.19 ns on A12S (weak adders, fa_1 1.31 ns
and ha_1 1.04 ns, driving their wires after the route's repair), while
the launch and capture clocks stand 0.33 ns apart against 0.42 ns: the
chains make the uncommon clock paths longer, and the 5% derates on them
cost about 0.1 ns more on such a path. The clock slew left is on spare
flops, which the global route hangs on leaves up to 200 um away.

Not run
-------

* T3's whole sign-off. Its global route ended with 0 overflow before and
  after repair (6,690 diodes, 822 jumpers) and its detailed route, on ten
  threads, with 756 violations after 15 passes (70,310 after the first;
  T2 752, A12 750). A partial sign-off (``--only
  parasitics,clocks,slack,electrical``, variant c3) and the own clock
  check on its extraction read: clk skew 943 ps at ss and 279 ps at ff
  (own check; 257 and 134 on its tree's estimates, T2S 781 and 254), means
  14 and 102 ps apart, SRAM clocks 10 of 10 at ss and 7 of 10 at ff
  (eq_coef 14 against 15 ps, fb_bank3 11 against 14, ref_bank0 -18 against
  10); sign-off: port-register skew 0.627 ns at ss (13 of 891, worst
  ``fwd_pipe/fwd_out[61]``), clock slew at tt 194.6 ps on 4 spare-flop
  pins, setup -1.285 ns on 15 endpoints (the equalizer's path), hold
  -0.008 ns on one scan path at tt and ff, 571 slew misses at ss. The trim's
  balance, set on placement estimates, does not hold on the routed
  database: the routed leaf wires and the global route's repair move the
  leaves by several hundred picoseconds, so the trim has to be read again
  on the global route's parasitics (not done). The routing, DRC, LVS and
  antenna classes of T3 were not run.
* A clean-clone ``make signoff`` of the present flow.
* The leaves that no cell fits: a leaf whose lag lies between 40 ps and
  the smallest cell's 210 ps, with no chain to give a larger master,
  stays early (T3's earliest leaves, 4.688 ns against the 4.917 ns target).
