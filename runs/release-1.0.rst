Release 1.0: run A4 (stepping A0) and run B1R (stepping B1)
===========================================================

Release 1.0 is made from the best routed database that the committed flow
builds. Neither stepping is signed off: A0 ends ``SIGNOFF OPEN`` (every
failed check stands in ``signoff/pending``), and B1 ends as below. This
record gives what ran, on which commit, and what each run gave.

Run A4: stepping A0 from a clean checkout
-----------------------------------------

A clean clone of the repository with an empty build folder (a link to a
new folder under ``/var/cache``), an empty ``HOME`` and only ``PATH``,
``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``PDK`` set, ran
``make signoff`` on seven threads for routing and four elsewhere.

* On commit 55536a5 it built synthesis, floorplan, placement and the clock
  tree (44 minutes), and then stopped at the global route: ``flow-finish``
  called the flow's own global route (30 passes), which ends with
  GRT-0116 under overflow (2,586), instead of the project's step
  (``flow/global_route.tcl``, 100 passes, overflow allowed). Runs A2 and
  A2S had called ``make flow-route`` before ``make flow-finish`` by hand.
* Commit 018267b makes ``flow-finish`` depend on the project's route step.
  The clone was brought to it and ``make signoff`` ran again from the clock
  tree's database, which that commit does not change (it touches
  ``flow/flow.mk`` only).
* The own checks stopped after the clock check's slow corner (make without
  ``-k``; fixed in 9be0b90 and 217cc97). The fast corner, the floorplan
  check and the netlist four-state check were run in the same clone after
  them, with ``make -k own-checks`` and ``make clock-check`` on 217cc97.

======================================  ===================================================
Stage                                   Result
======================================  ===================================================
clock tree                              23.5 minutes
global route, 100 passes, 7 threads     1,963 overflow (1,854 markers), as run A2; 18.9
                                        minutes
detailed route, five passes, 7 threads  100,198, 69,739, 64,503, 31,106 and 20,497
                                        violations (A2S: 100,236 ... 21,394); 67 minutes
finish, fill, GDS                       3 minutes
sign-off (``signoff run --record``)     ``SIGNOFF OPEN``, 19 checks pass, open: grid,
                                        routing, antenna, ir, drc, lvs, slack, clocks,
                                        electrical, goals; about 20 minutes
own checks                              scan shift, spares, floorplan, four-state on the
                                        netlist pass; clocks fail at ss and ff
======================================  ===================================================

The detailed route differs from A2S's after the first pass, although the
global route's overflow is the same: the release run's clock-tree
database was built anew, and A2S's came from run J2.

Figures of the sign-off (``runs/signoff.csv``):

::

   setup_slack_ns   -19.7155   (ss, 449 of 17,331 endpoints)
   hold_slack_ns    -1.27172   (ss)
   power_mw         129.085    (bench workload)
   wire_length_um   4.70391e+06
   cell_area_um2    711768
   die_area_um2     4.125e+06

Excerpts of the open checks, each with its row in ``signoff/pending``:

::

   OPEN  grid         6 of 7 items passed
         fail pins: 172 supply pins are on no net of their kind
   OPEN  antenna      1859 nets break an antenna rule (worst ratio 1290.70, at most 400)
   OPEN  electrical   slew/func/ss_100C_1v60: 3787 pins over; worst ref_xbar/_1322_/B2 15.11 ns
   OPEN  slack        setup/func/ss_100C_1v60: -19.715 ns; hold/func/ff_n40C_1v95: -0.43339 ns
   OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 0.7392 ns (at most 0.5)
   OPEN  routing      4 of 22 items passed (met1 spacing 2745, met2 1295, met3 496, met4 217)
   OPEN  lvs          304 shorts; 1146 wires touch the 1 kbyte SRAMs' inner met1
   OPEN  drc          3 of 18 items passed (m1.2 3808, m4.1 1316, m2.2 913, m3.2 305)
   OPEN  goals        die_area_um2: 4.125e+06 (at most 3.44e+06)
   SIGNOFF OPEN aligner (not signed off): 19 passed

The own clock check (``make clock-check``):

::

   FAIL skew         clk: 7798 registers, skew 1399 ps (limit 360)            (ss)
   FAIL insertion    clk and axi_clk mean insertion 2020 ps apart (limit 50)  (ss)
   FAIL macro        fb_bank2/macro, fb_bank3/macro: lags -109 and -108 ps    (ss)
   FAIL skew         clk: skew 509 ps (limit 360)                             (ff)
   FAIL insertion    clk and axi_clk mean insertion 663 ps apart (limit 50)   (ff)
   FAIL macro        nine of ten macros, lags -20 to -67 ps; eq_coef passes   (ff)

The grid and IR misses have a new cause: ``global_connect`` skips cells
marked do-not-touch (warning ODB-0383 in the clock tree's log), and the 43
SRAM clock delay cells carry that mark. The second ``global_connect`` that
A2S's record asked for was in this run and could not help.
``flow/cts_post.tcl`` now lifts the mark while it connects (commit
fddc311); on this run's clock-tree database it leaves 0 supply pins open.
It takes effect with the next clock-tree run, which this release does not
include.

The layout picture ``runs/layout.png`` is this run's GDS.

Hand-off of A0
~~~~~~~~~~~~~~

``make handoff`` in the same clone (commit 217cc97) built every view of
A0 in ``build/handoff/a0`` in about two minutes (LEF 8.5 s, each timing
model about 30 s). The source check found A4's database and GDS among the
sign-off report's inputs (``6_final.odb`` sha256 f504407e28e6...,
``6_final.gds`` bab8918cbebc...). From ``timing.txt``:

::

   check         mode   corner        slack_ns  status  endpoints_missed
   setup         func   ss_100C_1v60  -19.715   fail    449 of 17,331
   hold          func   ss_100C_1v60  -1.272    fail    138 of 17,327
   setup         func   tt_025C_1v80  -2.517    fail    5 of 17,331
   setup         func   ff_n40C_1v95  3.874     pass    0
   hold          func   ff_n40C_1v95  -0.433    fail    246 of 17,327
   output_setup  func   ss_100C_1v60  2.842     pass    0
   setup         shift  ss_100C_1v60  8.284     pass    0

``ir.txt`` has no figure for either rail, since sign-off's ir check could
not count the delay cells whose supply pins are on no net.

B1 on run A2S's database (rehearsal)
------------------------------------

``make -f eco/b1.mk b1-eco A0_RESULTS=.../a2s`` was run six times while
run A4 went on, each run after a change to ``eco/b1_eco.tcl``:

======  ========================================================================
Run     Result
======  ========================================================================
E2      every spare found once a multiplexer (select on tie-low, A0 driven) may
        serve as a repeater where no buf cell is in reach; stopped at the slew
        guard, 849 misses against 848, on the flag's reset pin (0.89 ns)
E3      the flag's reset on the copy of ``core_reset_n`` whose driver is nearest
        and which keeps the count (848); detailed routing rerouted the whole die
        from the global route's guides (50,000 violations at 80% of pass 0), as
        the ECO stage of A0 had; stopped by hand
E4      guides kept on the 135 touched nets only: five passes in minutes, but
        1,781 untouched nets had no wire afterwards; stopped by the routed check
E5      pass 0 only, and every wire kept in a copy before routing: the copies
        showed that the incremental global route, not detailed routing, had
        taken the 1,781 wires (their wires were gone before the copies were made)
E6      copies made before the incremental global route and put back before
        detailed routing: 0 wires changed by detailed routing, the design
        routed; 16,758 router violations, 2,395 of them on the 135 touched nets,
        so the script stopped on its own check
======  ========================================================================

E6's database, finished with ``b1-finish`` (``A0_RESULTS`` on A2S), gave the
spare report and the XOR against A2S's GDS: 38 polygons differ on li1,
0.005 to 0.055 um wide and 0.17 um long, in the change's region (x 1019 to
1496 um, y 537 to 916 um). They are the li1 enclosures of the contacts
(mcon) at the spares' pins: A0's contacts at the tie connections that the
change removed, and new ones at the pins that it connects, where an
enclosure reaches past the pin's li1 shape. Every other layer through li1
is identical.

Run B1R: stepping B1 on run A4's database
-----------------------------------------

Figures of B1R's sign-off (``runs/signoff.csv``): setup -19.80 ns and hold
-1.263 ns at ss, 51,213 synthesized cells of the patched RTL, wire length
4,713,200 um, 129.06 mW. DRC: m1.2 4,016, m4.1 1,316, m2.2 1,188, m3.2
352, m1.7 206, m2.7 60, ct.2 30, m1.1 26 and smaller rules. LVS: 302
shorts, 1,146 wires on the 1 kbyte SRAMs' inner met1.

In the same clone, ``make signoff-b1`` on 789c565 ran the patches, the
benches (``b1-unit``, all ten bench runs, ``signoff --only
lock,design`` and ``--only bench`` pass), the XOR's own test (A0 against
itself passes, 0 layers differ over 30,044,292 shapes; a copy with one
cell moved fails on 12 layers), and then the ECO, which stopped in
detailed routing with DRT-1231 (no access point on ``ref_bank1/macro``
pin ``din0[18]``, an untouched net). As the script's comment says, the
net (``ref_bank1/net14193``) was named in ``ECO_EXTRA_NETS`` and the
ECO, finish, spare report and XOR were run again (``make -k -f eco/b1.mk
b1-eco b1-finish b1-spares b1-xor ECO_EXTRA_NETS=ref_bank1/net14193``),
followed by ``signoff run signoff/aligner_b1.toml --record``. The
synthesis of the patched RTL (``b1-synth``) had run in the first pass.

======================================  ===================================================
Step                                    Result
======================================  ===================================================
ECO, spares                             every tap found; 67 spares used (spare report:
                                        2,843 of 2,910 counted spares free); slew misses
                                        848 before and after (placement estimate); 6,144
                                        patterns through the new gates match
ECO, route                              136 nets rerouted with their guides, 1,840 wires
                                        that the incremental global route took put back
                                        before detailed routing; five passes: 25,622,
                                        25,792, 25,251, 24,775, 24,644 markers in the
                                        router's regions; 0 untouched wires changed
ECO, own check                          16,573 router violations, 2,634 of them on the 136
                                        touched nets: the script stops (a listed miss)
XOR through li1                         fails: 47 li1 polygons differ within x 1019 to
                                        1553 um, y 534 to 1125 um; every other layer
                                        through li1 is identical
B1 sign-off                             ``SIGNOFF FAIL``, 18 checks pass (lock, design,
                                        size, bench, structure, equivalence with the
                                        patched RTL, the RTL comparison, gate simulation,
                                        coverage, mutants, placement, macros, corners,
                                        parasitics, power, SDC, constrained, exceptions);
                                        failed: crossings (configuration, below), frozen
                                        (125 li1 changes), grid, routing, antenna, ir,
                                        drc, lvs, slack, clocks, electrical, goals;
                                        about 26 minutes
======================================  ===================================================

B1R's crossings check failed on a stale entry of ``signoff/aligner_b1.toml``
(the shift-mode entry that A0's configuration had dropped). Commit 12cd5c3
gives B1 A0's entries; ``signoff run signoff/aligner_b1.toml --only
crossings`` on the same database then passes (4 of 4), which is not a
sign-off run.

Hand-off of B1
~~~~~~~~~~~~~~

``make handoff HANDOFF_B1_DB=build/eco-work/results/sky130hd/aligner/b1``
in the same clone built B1's views in ``build/handoff/b1`` (A0's were up
to date): GDS, LEF, netlist, timing models at ss, tt and ff, SPEF per
corner, the SDC of both modes, the timing and IR summaries and the ECO's
spare report (67 spares used, each with its place, what it became and its
inputs). The source check found B1R's database and GDS among its
sign-off's inputs (``6_final.odb`` sha256 e1494afa0aaa...,
``6_final.gds`` 263dc947d33b...). ``timing.txt`` gives setup -19.802 ns
at ss and hold -0.431 ns at ff (244 of 17,328 endpoints); ``ir.txt`` has
no figure, as for A0.

What is open
------------

Every open item, with its figure, stands in ``signoff/pending``: for A0
under ``aligner:`` and the project's rows, for B1 under ``aligner_b1:``.
The next runs, in order: the clock-tree fix of ``flow/cts_post.tcl`` in a
new tree run (grid and IR), the guide-and-wire handling of B1's ECO in
A0's own ECO stage (repair on the route without rerouting the die), a
floorplan change at the east end of the central channel, and contacts at
the spares' pins that stay inside the pin's li1 (XOR).
