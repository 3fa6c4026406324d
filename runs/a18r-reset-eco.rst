Run A18R: stepping A0 by the core reset's ECO on run A18; B1 on it
==================================================================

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

Stepping B1 on A18R
-------------------

``make signoff-b1`` was tried three times:

* Run B1A18, on A18's own database (a clean clone of 527f73e with A18's
  build folder): the patches, unit bench, 11 bench
  runs and B1's lock, design and bench sign-off passed; the ECO stopped on
  its slew check (73 misses before and 75 after, placement estimates):
  ``spare_12_8_a22oi_0`` builds ``flag_clear_7`` as a NAND2 and drives
  ``spare_12_7_buf_0`` 109 um away at 0.77 ns. Sign-off then failed for
  want of the ECO's database.
* On A18R at 2b015fd (a22oi reach 90 um): the same stop; the choice of
  spares did not move. At 9312068 the a22oi's reach is 80 um; a trial
  with ``ECO_ROUTE=0`` passed the slew check (73 and 73) and the pattern
  check of the new gates.
* Run B1A18R, ``make signoff-b1 A0_VARIANT=reset`` at 9312068 (two
  threads): every tap is found, the reset multiplexer behind the ECO's
  spare register among them; 65 spares build the change; 132 nets are
  routed again, and 554 wires of untouched nets that the incremental
  global route took are put back. The detailed route's four passes end
  at 2,315, 1,526, 938 and 746 violations, 561 of them on the touched nets,
  so the script stops on its own check and ``b1-finish`` takes its
  database; 585 antenna nets (A18R 581). The XOR through li1 finds 30
  li1 polygons.

B1A18R's sign-off (signoff 1.6d, 52 min) ended ``SIGNOFF OPEN`` with 21
checks passed, under the pending rows of 9312068, which were keyed to
whole checks for want of a B1 run on the present A0. Failing items:
frozen ``layer/li1`` (120 li1 changes); routing 11 of 15 items (met1
shorts 307, met2 shorts 141, met1 spacing 133, met2 spacing 52, met3
shorts 16, met4 shorts 4, met3 spacing 2, via cut shorts 2, and A18R's
NS met4 25 and met4 spacing 19; 192 shorts); LVS 22 shorts; DRC 165
(m1.2 65, m2.2 34, m3.2 1, m4.1 50, m4.2 12, m2.1 2, m2.7 1); antenna 585
nets; setup -0.886 ns at ss on 49 of 18,146 endpoints (A18R's path);
port skew 0.675 ns and clock slew 178.72 ps at tt (A18R's tree); slew 894
pins at ss and 46 at tt, one capacitance pin; the die-area goal. Equiv,
rtl, crossings, gatesim, power (in ``runs/signoff.csv``) and the other
checks pass.

With every row of ``aligner_b1`` keyed to one of these items, the same
sign-off ran again (``signoff run signoff/aligner_b1.toml -D a0=reset
--out build/signoff/aligner_b1-keyed --record``): ``SIGNOFF FAIL`` with 21
checks passed, failing only clocks, where the port-skew row had lost the
space after its key and matched nothing (``pending/...: remove the row``);
every other failing item fell under its row. With the space back,
``--only clocks`` (``--out build/signoff/aligner_b1-clocks``) ends
``OPEN``, and a full run on that list (``--out
build/signoff/aligner_b1-final``, 53 min) ends ``SIGNOFF OPEN`` with 22
checks passed: every miss is on the list, and the record check matches
the figures in ``runs/signoff.csv``.
