Runs A15 to A17: stepping A0 with the predicted unwrap
======================================================

The anchored unwrap of run A14 took the whole phase change across a run of
empty bins modulo a turn. Across a gap of G bins a delay of tau samples
turns the phase by G tau / 1,024 of a turn, so the unwrap gained a turn
from abs(tau) = 512 / G: the band across the block end (G = 801) read
DELAY = -0.3635 at 0.75 samples, and the two carriers (G = 481) slipped
from 1.07 samples. From 128 bins past the anchor the fit now predicts the
step from the delay of the fit over the bins up to the anchor, which its
own solver measures during the gap, and takes only the rest modulo a turn
(specification, Fit; design review, review of the predicted unwrap and
W7).

Model and benches
-----------------

Blocks more than 0.01 samples off, ``make model-check``:

.. list-table::
   :header-rows: 1

   * - Blocks
     - Anchored unwrap (4315132)
     - Predicted step (0b057b8 on)
   * - band-limited noise, three shapes at 0.25, 0.75, 1.0, 1.25, 1.5,
       -0.75 and -1.5 samples (seeds 1 to 12, six receiver phases, 1,512)
     - 648 off, up to 1.70 samples (0 at 0.25; 72 of 216 at 0.75, 1.0 and
       -0.75; 144 of 216 at 1.25, 1.5 and -1.5)
     - 0 off, worst 0.0002 samples
   * - full-band noise, seeds 7000 to 7039, up to 1.5 samples (160)
     - 0 slipped
     - 0 slipped
   * - full-band noise at 8.1 and -8.4 samples (80)
     - 11 slipped
     - 11 slipped
   * - full-band noise at 32.1 and -32.6 samples (80)
     - 69 slipped
     - 69 slipped

New checks, each run on the old RTL and on the new:

.. list-table::
   :header-rows: 1

   * - Check
     - What it checks
     - 4315132
     - 843918c
   * - bench run ``band``
     - vector set ``band`` with the band across the block end at 0.75
       samples and the two carriers at 1.25 and -1.5, bit-exact to the
       model
     - fails (block 2 out_data wrong, 30 errors)
     - passes
   * - bin path bench
     - four band-limited blocks with gaps of 128 bins and more; a monitor
       that no gap solve runs when a bin enters 128 bins past its anchor
       (25 such bins) and that no gap solve raises ``fit_done``
     - fails, cases 23 to 26 (4,100 errors)
     - passes, 170,703 checks
   * - bench, DELAY through a block
     - DELAY holds the previous value until the block's solve ends; a
       two-bin block whose gap solve meets a zero numerator
     - not run (the check came with the survivor below)
     - passes 15 of 15; fails with a gap solve writing DELAY in either
       branch

The sign-off's mutation run on 7aff731 caught 30 of 30 in the whole draw
and 17 of 20 in control. Mutant 91, the DIVIDE branch of a gap solve
writing ``delay``, survived because no run read DELAY during a block; the
DELAY check above was added for it. On 843918c the run catches 30 of 30
and 18 of 20 in control; the survivors are 103 and 110, the two clock-gate
mutants of W5.

Layout
------

Run A15 is ``make signoff`` on a clean clone of 2933fd9 (route pinned at
twelve threads). Synthesis gave the fit unit 9,965 cells and the design
53,224 cells with the ten macros. The clock tree step's timing repair on
estimates stopped at setup -0.719 ns (43 endpoints), the worst into
``bin_path/fit_unit/anchor_unwrapped[24]``: the subtract of the
prediction's low half, the 26-bit three-operand add and the anchor's
enable in one stage. A15 was stopped during the tree step, and e3b20ab
registers the step as ``offset`` before the add, so that the add feeding
back on ``anchor_unwrapped`` is one 26-bit add. A15 also showed the AXI
chain's mean 116 ps from clk's at ss after the chain's choice (means 4.203
and 4.383 ns at ss, 1.663 and 1.611 ns at ff before the SRAM trim).

Run A16 is ``make signoff`` on a clean clone of e3b20ab. Synthesis gave
the fit unit 9,841 cells and the design 53,207 with the macros. The clock
tree's trim left the clk registers at 4.860 to 5.112 ns at ss on
estimates (1,379 trim cells), and the tree step's repair began at setup
-2.206 ns and stopped at -0.408 ns (8 endpoints), every worst endpoint in
``bin_path/fit_unit/step_predicted``: the distance counter, the 12 by 10
bit product, its negation and rounding and the prediction's enable in one
stage. A16 was stopped in the tree step, and 99f607b builds the product by
steps: at the bin 127 past the anchor the register takes 2 - 128 s (a
shift), and each later bin subtracts s. The rule is unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Worst setup at ss after the tree step's repair (estimates)
   * - A15
     - 2933fd9
     - -0.719 ns, 43 endpoints, ``anchor_unwrapped[24]``
   * - A16
     - e3b20ab (step registered before the add)
     - -0.408 ns, 8 endpoints, ``step_predicted[17]`` (-2.206 before
       repair)
   * - A17
     - 99f607b (product by steps)
     - -0.004 ns, 13 endpoints, ``eq_unit/partial_high_top[0][17]``; no
       fit endpoint

Run A17 is ``make signoff`` on a clean clone of 99f607b with an empty build
folder.

Synthesis gave the fit unit 9,579 cells and the design 52,957 with the
macros (the multiplier's removal took 262 cells from A16's fit unit).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Figures
   * - synthesis to detailed placement
     - 27 min
     - --
   * - clock tree with trim and SRAM leads
     - 1 h 37 min (5,536 s in ``flow/cts_post.tcl``)
     - 1,410 trim cells, clk registers 4.748 to 5.018 ns at ss on
       estimates; AXI chain within 79 ps of clk's mean when chosen, then
       after the step's repair the means are 4.627 and 4.778 ns at ss (151
       ps apart, against 50) and 1.825 and 1.785 ns at ff (40 ps); every
       SRAM clock inside its window at both corners after the trim;
       setup -0.004 ns after the step's repair (13 endpoints in the
       equalizer)
   * - global route with repair
     - 28 min
     - 0 overflow before and after repair; setup at ss -0.55 ns (tns
       -26.50) before repair, +0.03 ns after; hold +0.06 ns; 7,217 diodes
       and 774 jumpers, 1,365 antenna violations found before the diodes
   * - detailed route, twelve threads
     - stopped after 8 min
     - 31,931 violations at 60% of the first pass when the machine stopped;
       no database written

The repair of the global route left no setup or hold miss on estimates,
which A14 (-0.08 ns) and earlier runs did not reach. The tree step's
repair moved the AXI tree's mean by 99 ps at ss (4.679 to 4.778 ns) after
the chain had been chosen, so the chain is chosen before a change that it
should follow; this is left for a later change of ``flow/cts_post.tcl``.

Not run on A17: the detailed route's end, pin patches, finish, sign-off,
the own checks, ``make clock-pin-skew`` and stepping B1 on its database.
The machine stopped in the detailed route's first pass, and the build
folder with ``5_1_grt.odb`` did not survive the stop, so A17 ends at its
global route.

Run A18 is ``make signoff`` again, on a clean clone of a7f8838 with an
empty build folder. Between 99f607b and a7f8838 only the documents, the
run records, the benches' vectors and the B1 patches changed; the RTL,
constraints, flow and sign-off configuration are 99f607b's, so A18 lays
out the same inputs as A17.

Run A18 is ``make signoff`` on a clean clone of a7f8838 with an empty
build folder, brought to 527f73e after the detailed placement: the tree
step then estimates only a trial cell's own nets in each trial, and the
detailed route runs on fourteen threads. a7f8838 and 527f73e hold 99f607b's
RTL and constraints, so A18 lays out A17's inputs.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Figures
   * - synthesis to detailed placement
     - 23 min
     - as A17
   * - clock tree with trim and SRAM leads
     - 24 min (1,275 s in ``flow/cts_post.tcl``, against 5,536 s in A17)
     - as A17 to the printed digit: 1,410 trim cells, clk registers 4.748
       to 5.018 ns at ss, AXI chain within 79 ps when chosen, means 4.627
       and 4.778 ns at ss and 1.825 and 1.785 ns at ff after the repair,
       every SRAM clock inside its window at both corners
   * - global route with repair
     - 31 min
     - as A17: 0 overflow; setup at ss -0.55 ns before repair, +0.03 ns
       after, hold +0.06 ns (estimates); 7,217 diodes and 774 jumpers
   * - detailed route, fourteen threads
     - 3 h 0 min (16 passes)
     - 72,246 violations after the first pass, 4,576 after the fifth,
       1,217 after the tenth and 698 after the sixteenth (A14: 1,331
       after ten passes on ten threads; A12S: 750 after 16)
   * - pin patches, fill, finish
     - 7 min
     - 671 met4 patches at the SRAM pins, 30 held for spacing; four-state
       check of the RTL and the netlist passes

A18's sign-off (``make signoff``, signoff 1.6d, about 50 minutes) ended
``SIGNOFF FAIL``: 20 checks passed, crossings failed, and routing,
antenna, DRC, LVS, slack, clocks, electrical and goals were open under the
pending list of that commit (rows keyed to whole checks). Failing items::

   crossings   synchroniser/rst_n: stage 1 of 2 (core_reset_sync.first_stage)
               feeds axi_slave.core_open and core_reset_sync.second_stage
   slack       setup/func/ss_100C_1v60 -0.886 ns, 49 of 18,144 endpoints
               (bin_path/eq_unit/product_high[3][0] to equalized_im[32])
   clocks      port_skew/func/ss_100C_1v60/clk 0.675 ns (13 of 891);
               slew/func and slew/shift at tt 178.72 ps (15 of 8,346)
   electrical  slew at ss 860 pins (1.552 ns), at tt 46 pins (0.933 ns),
               in both modes; capacitance at ss 1 pin (twiddle dout1[15])
   antenna     nets: 581
   routing     NS met4 25, met4 spacing 19, met2 shorts 24, met1 shorts 3,
               met2 spacing 7, met3 and met4 shorts 1 each; 8 shorts
   drc         m4.1 50, m4.2 12, m2.2 4, m2.1 2, m2.7 1
   lvs         4 shorts
   goals       die_area_um2 4,639,850 (at most 3,440,000)

Passing figures: bench 13,639 cycles a block pair, coverage 99.41% of lines
and 97.37% of branches, mutants 30 of 30 and 18 of 20 in control (survivors
103 and 110, W5), equivalence and the RTL match (one of 24,492 points on
random cycles), hold +0.018 ns at ff, power 132.75 mW, IR drop 1.15%,
76,067 placed cells, the clk and axi_clk register means 4.677 and 4.741 ns
at ss (64 ps apart) and 1.712 and 1.688 ns at ff on the extraction.

The crossings failure is design review W8: the readies' mend of ce500f1
has the AXI ready enable sample the core reset synchronizer's first stage.
In the working tree, the enable on the second stage failed the bench run
``reset_core`` (seed 9) with the readies high at clk edge 4, so the mend
stays open. ``make clock-pin-skew`` on this extraction: axi_clk may lag
clk by 0.221 ns and lead it by 0.148 ns at the pins (ff, hold); 0.891 and
0.798 ns at ss.

The own checks after the sign-off (``make -k own-checks``): scan shift
passes on all nine chains, the floorplan check and the four-state check of
the final netlist pass; the spare check fails on the reset spares (89.3% of
the fit unit's cells and 85.3% of the register file's within 100 um of
one, against 90%); the clock check fails at ss (clk skew 1,083 ps against
360, means 64 ps apart against 50) and at ff (fb_bank2's SRAM clock 6 ps
after its capture flops, window from 15 ps). ``make signoff`` therefore
exits with an error.

Not run on A18: stepping B1 (``make signoff-b1``) and any repair on the
routed database.
