Run A14: stepping A0 with the three design fixes
================================================

Three faults of the RTL were shown on legal input, and each is mended at
its cause:

* The fit unit stepped its phase unwrap from bin to bin. A bin without
  signal (C >>> 9 = 0) has the CORDIC phase 18,182, or a random phase for a
  vector of one LSB, so on band-limited signals the steps into and out of
  the empty bins could each be taken modulo a turn and add a whole turn
  between two bands. The unwrap now steps from the anchor, the last bin
  with a magnitude of at least 1 (specification, Fit; design review, W1
  and the review of the anchored unwrap).
* The sequencer registered ``capture_error`` while its phase changed on the
  mismatch itself, and the register file registered it again, so for one
  clk cycle after a discard STATUS read idle without CAPTURE_ERROR. It is
  now driven from the mismatch, as ``block_done`` is from its condition.
* The AXI ready enable ``core_open`` followed the core reset through the
  synchronizer and two more register stages, so the readies stayed high
  for one or two clk edges after the core took a reset and an access
  accepted there was answered SLVERR. ``core_open`` now also samples the
  core reset synchronizer's first stage, as a second stage of its own.

Model and benches
-----------------

``make model-check`` on the model of 6bd252e, slips counted as more than
0.01 samples off:

.. list-table::
   :header-rows: 1

   * - Blocks
     - Bin-to-bin unwrap (b465f99)
     - Anchored unwrap (6bd252e)
   * - band-limited noise, 720 blocks at 0.25 samples (three band shapes,
       seeds 1 to 40, receiver phase 0 to 15/16 turn in steps of 3/16)
     - 129 off, up to 1.71 samples
     - 0 off, worst 0.0001 samples
   * - full-band noise, seeds 7000 to 7039, up to 1.5 samples (160)
     - 2 slipped
     - 0 slipped, worst 0.0045 samples
   * - full-band noise at 8.1 and -8.4 samples (80)
     - 18 slipped
     - 11 slipped
   * - full-band noise at 32.1 and -32.6 samples (80)
     - 72 slipped
     - 69 slipped

New bench checks, each run on the RTL of b465f99 and of the fix:

.. list-table::
   :header-rows: 1

   * - Bench run
     - What it checks
     - b465f99
     - 6bd252e on
   * - ``band``
     - vector set ``band``: two band-limited blocks at 12/16 turn, the RTL
       bit-exact to the model (DELAY 0.25 samples)
     - fails
     - passes
   * - ``capture``
     - STATUS reads swept across a discarded capture, single and continuous
       mode, with and without DONE set, return the value before or after
     - fails, 16 errors (first: 0x0 against 0x1 or 0x8)
     - passes
   * - ``reset_core``
     - the readies low at every axi_clk edge from the fourth clk edge of a
       core reset, at both axi_clk phases; a read and a START raised after
       the third edge served OKAY after the release
     - fails, 11 errors (readies high at clk edges 4 and 5, SLVERR)
     - passes

On ce500f1 the bench passes 15 of 15 items, coverage 3 of 3, mutants 2 of 2
(survivors 102 and 108, the two control mutants of W5), and the B1 patches
made again on the new RTL pass ``b1-unit``, ``b1-bench`` (11 runs) and
``b1-lock``. CI on a clean clone with an empty HOME passed on ce500f1.

Layout
------

The first attempt (``make signoff`` on a clean clone of 13990f3) stopped in
global placement: the first stage's flop took the name of the new output
port (``first_n$_DFF_P_``), and the scan stitch found no reset
synchronizer first stage. In ce500f1 the port is named ``first_stage``.

Run A14 is ``make signoff`` on a clean clone of ce500f1 with an empty build
folder. The session's stop ended it in the detailed route:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Figures
   * - synthesis to detailed placement
     - 22 min
     - 2 synchronizer first stages at the head of their chains
   * - clock tree with trim and SRAM leads
     - 1 h 32 min
     - 1,266 trim cells, clk registers 4.856 to 5.185 ns at ss on
       estimates; clk and axi_clk means 4.749 and 4.900 ns at ss (151 ps
       apart against 50), 1.876 and 1.820 ns at ff (56 ps); every SRAM
       clock inside its window at both corners
   * - global route with repair
     - 20 min
     - 0 overflow; setup -0.86 ns before repair, -0.08 ns after (tns
       -0.78), hold -0.04 ns, on estimates; 6,558 diodes and 765 jumpers
   * - detailed route, ten threads
     - 2 h 15 min and more
     - 70,515 violations after the first pass, 46,149 after the second,
       1,580 after the eighth and 1,331 after the tenth; the session's stop
       ended the run in a later pass (the eleventh stood at 1,247 at 40%),
       so no routed database was written

The eleventh pass ran for more than 30 minutes; runs T2 and T3 ended their
15 passes at 752 and 756 violations. Not run on A14: the pin patches,
finish, sign-off, the own checks, ``make clock-pin-skew`` and stepping B1
on its database. The clock tree step took 1 h 32 min against about 45
minutes for T3 on A12's placement, 5,312 s of it in ``flow/cts_post.tcl``.
