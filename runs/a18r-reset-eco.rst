Run A18R: stepping A0 by the core reset's ECO on run A18; B1 on it
=================================================================

Run A18's sign-off failed crossings: the AXI ready enable
(``axi_slave/core_open``, on ``axi_clk``) sampled the first stage of the
core reset synchronizer, so that stage fed two flops (design review W8).
Commit b3f7e66 mends it in the RTL: the core's reset comes from a register
after the second stage, and the ready enable samples the second stage, so
the readies are low from the fifth clk edge of a core reset (interface,
AXI4-Lite). Run A18R lays that change out as an ECO on A18's routed
database instead of a new run of the whole flow.

RTL and benches (b3f7e66)
-------------------------

* ``reset_sync`` has a parameter ``REGISTERED``; the core's instance takes
  its reset from ``registered.reset_stage`` after the second stage and
  gives the second stage out as ``synced_n``. The AXI instance is as
  before.
* Bench run ``reset_core`` checks the readies at every ``axi_clk`` edge from
  clk edge 5 (both phases) and raises its in-reset access after edge 4. Its
  one-cycle reset, shorter than the interface's three edges, now waits four
  cycles before the reads that follow it: such a pulse can fall between two
  ``axi_clk`` edges without closing the readies, and the read was answered
  SLVERR (W8 row).
* Seen to fail: on a copy whose ready enable waits for the registered level
  alone (``core_open <= !core_in_reset``), ``reset_core`` fails with the
  readies high at clk edge 5.
* On the new RTL: ``make bench`` (sign-off bench, 15 of 15 items), the AXI
  unit bench (4,926 checks), ``sh tests/unit/run_unit_clocks.sh`` and the RTL
  four-state check pass; ``make ci`` passed on a clean clone with an empty
  HOME. B1's patches apply to it.

The ECO (2b015fd, ``make a0-reset``)
------------------------------------

``eco/a0_reset_eco.tcl`` reads A18's ``6_final.odb`` and writes the flow
variant ``reset`` of the same work folder; the flow's own final steps then
write its netlist, parasitics and GDS. The reference netlist for
equivalence is the synthesis of ``rtl/`` in the same variant (52,948 cells,
one register more than A18's).

* First try, at b3f7e66: the second stage (sdfxtp_1) took over the first
  stage's 220 um wire to the ready enable's buffer ``axi_slave/place21387``
  (the first stage is an sdfxtp_4), and placement estimates gave four new
  slew misses at ss (0.86 ns at ``axi_slave/place21387/A``, 73 misses
  before and 77 after). The ECO stopped on its own check, before routing.
* Second try, at 2b015fd: the reset register is ``spare_13_4_sdfrtp_1``
  (reset tied high) at (1,582.2, 534.5) um on ``clknet_leaf_192_clk_regs``,
  a leaf beside the synchronizer's, 42.2 um from the second stage; the
  multiplexer ``core_reset_sync/_0_`` takes it at A0. The second stage
  drives the ready enable's wire through ``spare_13_4_buf_0`` at 46.2 um
  (73 slew misses before and after, placement estimates). Five nets were
  routed again, the other 73,360 kept their wires: 9 min 18 s of detailed
  routing on four threads, 81 router violations in the design and none on
  the touched nets, 581 antenna nets as A18. The ECO took 24 min from
  loading to writing, the final report 5 min.

Sign-off of A18R
----------------

``make signoff-a0-reset`` (signoff 1.6d, 48 min) ended ``SIGNOFF FAIL``
with 20 checks passed: crossings passes its items, and fails only on the
pending row of W8, under which nothing fails any more. Every other item
matches A18 to the printed digit or nearly: setup -0.886 ns at ss on 49 of
18,145 endpoints (9.779 ns in all, A18 18,144 and 9.775), hold +0.018 ns
at ff, port skew 0.675 ns, clock slew 178.72 ps at tt, slew at ss 860
pins and at tt 46, one capacitance pin, 581 antenna nets, routing as A18
(80 faults, 8 shorts), DRC 69 (m4.1 50, m4.2 12, m2.2 4, m2.1 2, m2.7 1),
LVS 4 shorts, the die-area goal. Coverage 99.41% of lines and 97.14% of
branches, mutants 30 of 30 and 18 of 20 in control, equiv and rtl pass,
power 132.70 mW, IR drop 1.15%, 76,067 placed cells.

The own checks of ``make signoff-a0-reset``: scan shift passes on all
nine chains and the four-state check of the final netlist passes; the
spare check fails on the reset spares as A18 (89.3% and 85.3% against
90%); the clock check fails as A18 (clk skew 1,083 ps at ss, means 64 ps
apart; fb_bank2's SRAM clock 6 ps after its flops at ff). The floorplan
check ran on the reset variant, which has no floorplan database, and
failed for that; the target now runs it on the start's floorplan, which
the ECO keeps, and ``make floorplan-check FLOW_VARIANT=base`` passes.

With the W8 row removed from ``signoff/pending`` and the other rows'
figures taken from this run, the same sign-off ran again into its own
folder (``signoff run signoff/aligner.toml -D variant=reset --out
build/signoff/aligner-reset-open --record``, 52 min): ``SIGNOFF OPEN``, 21
checks passed, and routing, antenna, DRC, LVS, slack, clocks, electrical
and goals open with every failing item on the list, at the figures above.

``make clock-pin-skew`` on A18R's extraction: ``axi_clk`` may lag ``clk``
by 0.221 ns and lead it by 0.148 ns at the pins (ff, hold), 0.892 and
0.798 ns at ss; A18 gave the same but 0.891 ns at ss.
