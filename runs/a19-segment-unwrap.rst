Run A19: the segment unwrap, laid out from the RTL
==================================================

The predicted step of A18's fit took the turn of a long gap from the fit
over the bins before the gap alone. Where that fit had D = 0 (in stepping
B1 a weak carrier often keeps one weighted bin) the whole step was taken
modulo a turn, and where it rested on a few weak bins it slipped a turn
(design review W7). Commit 0ca2469 replaced it with the segment rule
(specification, Fit; design review, review of the segment unwrap): the
turn of each long gap is decided once the segment after it is summed, by
the fit with the larger D. The RTL change is too large for an ECO on A18R's
database, so run A19 lays A0 out again from the RTL with the flow of
``make signoff``.

RTL and benches
---------------

* ``rtl/fit.sv`` unwraps every bin from its anchor modulo a turn, keeps the
  sums of the bins before the open segment apart (the before sums), solves
  each segment during the gap after its last anchor, and moves the before
  sums by the decided turns one a cycle. At the block's end the last
  segment is solved, decided and added, and the block's solve follows.
* Bench run ``weak_bins`` (four blocks of two bins at f = -480 and -478
  beside a band from f = 0 to 299, 4 rms receiver noise, 0.25 and -0.5
  samples) fails on the RTL of 7cfdf2d and passes on the new RTL:

  .. code-block:: text

     7cfdf2d:  fail run/test=weak_bins,seed=12: BENCH FAIL, after: ERROR at cycle 16480:
               block 0: DELAY read 000052b5 while processing, neither 00000000 before
               nor 00004003 after the solve
     0908959:  PASS  bench        16 of 16 items passed

* B1's case ``weak_carrier`` (the two carriers with the one at f = -300 at
  0.3 and 0.5, 1.25 samples) fails on B1 over the RTL of 7cfdf2d with DELAY
  0x1596 (0.084 samples) and passes on B1 over the new RTL.
* The model check adds the carriers at different levels. The model of
  7cfdf2d fails its two-bin class, 11 of 2,880 blocks off by up to 0.136
  samples; the new model measures every block within 0.01 samples.
* The bin path's unit bench checks at every segment end that the segment's
  solve, the decision and the turns have ended and that the bin at the sums
  has zero weight, and at the block's end that the fit ends within 236
  cycles of the last bin. It fails when ``segment_end`` is moved to three
  bins past the anchor.

Timing of the first RTL (runs A19a and A19b)
---------------------------------------------

Run A19a (0ca2469, ``make flow-finish`` on a clean checkout) stopped in the
clock tree step. Its repair could not close the before sums' updates:

.. code-block:: text

   2530* | ... |   -4.283 |   -412.2 |   -879.5 |   2524 | bin_path/fit_unit/before_phase_moment\[60\]$_SDFFE_PP0P_/D

Each before sum chained the segment's next value, the step and the turn as
separate adds, with one add per branch, and the fit unit had grown from
85,985 to 147,899 um2 in synthesis. Commit 5cf944d reduces each update to
gated operands, carry-save rows and one carry-propagate add, takes the
segment's registered sums (the bin at the sums then has zero weight),
compares the denominators once and loads the total back at the block's
end instead of adding into the segment's sums. Run A19b (5cf944d) was
stopped after synthesis, when a timing report of its synthesized netlist
(ideal clocks, no wires, ss) showed the registered turn direction taking
the turn count's adds. Commit 0908959 registers the turn count and lets
phase_moment take its part of a turn one cycle late.

========================================  ==========  ==========  ==========  ==========
Synthesized netlist, ss, ideal clocks     A18 RTL     0ca2469     5cf944d     0908959
========================================  ==========  ==========  ==========  ==========
Fit unit area (um2)                       85,985      147,899     126,529     127,506
Worst fit endpoint (ns)                   -1.91       -5.01       -4.70       -4.39
Worst fit endpoint                        divider     before PM   turn_up     bit_index
Standard cells, whole design              52,957      60,833      57,188      57,564
========================================  ==========  ==========  ==========  ==========

The synthesized netlist has no buffering, and on 0908959 the worst fit
endpoints hang on one unbuffered net of fanout 68 (8.04 ns of its 15.75),
the segment solve's load. After the tree step's repair in run A19c no
``bit_index`` endpoint failed.

Run A19c (0908959)
------------------

``make flow-finish`` on a clean checkout of 0908959. The tree step took 39
min (24 in run A18) and its repair ended at -0.446 ns (769 endpoints, TNS
-13.8 ns; A18: -0.004 ns on 13). On the tree step's database with placement
estimates at ss the failing endpoints spread over the design: the
equalizer's ``coef_line`` (61), the butterflies (49), the reference banks'
read data (55), the reference capture (30), the fit's solver copies
``sum_bits`` and ``moment_bits`` (20), the before sums (12) and
``decide_turns`` (5). The global route had no overflow, and its repair
took setup from -1.06 to -1.001 ns, 47 endpoints and TNS -8.9 ns, the
worst on the turn count:

.. code-block:: text

   final | 5 | 722 | 127 | 10 | 333 | +0.1% | -1.001 | -76.1 | -8.9 | 47 | bin_path/fit_unit/decide_turns\[5\]$_DFFE_PP_/D

The turn count took the 16-bit rest of the step and the 26-bit turn offset
in one cycle from ``gap_delta``. Commit 8d3a2b7 registers the rest first,
and the decision takes six cycles. The run was stopped before the detailed
route; its folder is kept as ``/var/cache/aligner-a19-0908959``.

Run A19 (8d3a2b7)
-----------------

``make flow-finish`` on a clean checkout of 8d3a2b7, build folder
``/var/cache/aligner-a19``. Synthesis: fit unit 126,621 um2, 57,271 standard
cells in all. The tree step's repair ended at
-0.734 ns on ``bin_path/fit_unit/before_phase_moment[61]`` (1,047
endpoints, TNS -92.8 ns), against A19c's -0.446 ns on 769 endpoints:

.. code-block:: text

   final | 4 | 561 | 145 | 15 | 187 | +0.1% | -0.734 | -75.2 | -92.8 | 1047 | bin_path/fit_unit/before_phase_moment\[61\]$_SDFF_PP0_/D

The global route had no overflow. Before its repair, setup on its
estimates was -1.29 ns (TNS -121.0 ns) and hold -0.01 ns; the repair ended
at -0.881 ns on the same before sum, 54 endpoints and TNS -17.6 ns, and
hold at +0.100 ns:

.. code-block:: text

   final | 14 | 602 | 164 | 11 | 333 | +0.1% | -0.881 | -81.3 | -17.6 | 54 | bin_path/fit_unit/before_phase_moment\[61\]$_SDFF_PP0_/D

The global route's database (``5_1_grt.odb``) is saved. The detailed route
(about three hours on fourteen threads in run A18) had not run when the
session's work was landed; ``make flow-resume`` and ``make signoff`` in a
checkout of these flow inputs continue from it.

Not run yet on A19: the detailed route, the final steps, the sign-off, the
own checks and B1 on its database. Setup at ss will be judged on the
sign-off's extraction; on the global route's estimates the before sums'
update (two carry-save rows and a 62-bit add in one cycle) is the worst
path, where A18's worst was the equalizer's product at -0.886 ns on the
extraction.

The build machine was replaced before the next session, and A19's build
folder with its saved global route went with it; A19 was never routed.
Run A20 (``runs/a20-gap-edge.rst``) lays out the RTL again with the mend of
239502e.
