Runs X1 to A13F: the repair round's explosion traced to the extraction
=====================================================================

Every detailed route of the repair round on a routed database
(``flow/eco.tcl``) had exploded: 819,559 violations after one pass on
A2S's route, 759,976 on p50r's, 738,667 on A11's (run A12E), and about
203,000 by 30% of the first pass in each diagnostic round of A12E,
whatever the untouched nets' guides or wire copies
(``runs/a12-antenna-margin.rst``). This record finds the cause, fixes it,
and runs the round on A12's route (runs X1, X2, G0, G1, A13E and A13F). All runs here are in
the working checkout's build folder on A12's databases (placement k1 of
commit 011d2ee, global route of 6b223a1), not a clean clone.

The cause: extraction orders every wire anew
--------------------------------------------

The detailed router's own check (``drt::check_drc``, one minute on four
threads) was run on the databases of each step, in sessions of their own:

.. list-table::
   :header-rows: 1

   * - Database
     - Router's markers
   * - A12's detailed route before the pin patches (``5_2_route_unpatched.odb``)
     - 750 (645 NS Metal, 58 short, 47 spacing): the router's own last count
   * - A12's detailed route with the pin patches (``5_2_route.odb``)
     - 129 (24 NS Metal, 58 short, 47 spacing)
   * - A12's route with the fill (``5_route.odb``), fillers removed
     - 129
   * - the round's database after extraction, repair and legalization, before any wire was removed
     - 30,730 (Short, Metal Spacing and Min Area each 10,000, the report's cap per type)
   * - the same just before its detailed route
     - 30,059

The router reads a routed database back exactly, so the faults come from
the round itself, before its route. Of the 317 cells that moved, every one
was a resized cell, as intended; but the wires had changed: ``scan_enable_0_5`` held 798 wire entries in A12's database and
178 after the round's first steps, ``ref_valid`` 16 and 4. A session that
only read A12's database and ran ``extract_parasitics`` showed the same
change (798 to 178): the extraction orders each net's wire anew in the
database and drops the router's patches and via pads, so the router then
found min-area faults at via pads and shorts on nets all over the die, and
its first pass started from them. The wire copies of ``flow/wires.tcl`` were taken
after the extraction and so copied the ordered wires.

Fix (``flow/eco.tcl``, ``extract_routed``): every wire is copied before
each extraction and put back after it; the SPEF is written before the
wires return, and the timer keeps the extracted parasitics. The flow's
final report writes ``6_final.odb`` before it extracts, so the final
database is not affected; no other script of the project extracts.
``tests/flow/wires_extract_test.tcl`` (run by hand on a routed database)
passes on A12's route with ``wires_extract`` (69,699 wires as the router
wrote them) and fails with the bare extraction (69,699 of 69,699 changed).

Extended wire ends
------------------

The round had routed again every net whose wire ends on an extended point,
since on A2S's database the router had stopped with DRT-1010 on 93 such
nets. A12's route has 4,451 such nets before and after extraction, so they
are the router's own wires; A2S's had passed through the extraction
before the router read them. The rule is now an option (``ECO_REROUTE_EXTENDED =
1``), off by default. Runs X1 (off) and X2 (on), both with the round's
plain repair on A12's route: X1 touched 2,518 nets and its route read every
wire without error (no DRT-1010); X2 touched 6,352, and after the first
pass X1 stood at 28,044 violations and X2 at 33,582. X2 was then stopped.

Run X1: repair only
-------------------

``flow/eco.tcl`` with the extraction fix of commit 6b61ea0 but not yet its
share of tracks or detour guides (seven threads, the round's plain repair,
no diodes, no marker nets, 10% of the tracks reserved for its incremental
global route as for the first one):

* Before the round, on its extraction: setup -0.024 ns, hold +0.231 ns,
  607 slew and 5 capacitance misses at ss; setup +3.493 ns, hold
  +0.064 ns, 40 and 2 at ff.
* Repair: 131 new cells, 515 resized, 428 moved or reconnected; 2,518 nets
  touched, 2,225 of them with wires removed.
* Detailed route, 16 passes: 28,044, 5,678, 4,665, 1,942, 1,392, 1,302,
  1,211, 1,106, 1,085, 1,057, 1,027, 1,020, 1,013, 1,011, 964, 959
  (NS Metal 352, short 498, spacing 109). No wire of an untouched net
  changed. The late passes took about 20 minutes each.
* After the round, on its extraction: setup -8.304 ns, hold +0.258 ns, 980
  slew and 67 capacitance misses at ss; at ff setup +3.462 ns, hold
  +0.060 ns, 263 and 29.

The worst path runs through ``unit[1].butterfly/wire23490``, a buf_1 that
the repair put in, whose net runs 3.7 mm (0.63 pF, 11.6 ns slew); the
worst slew is ``fb_bank0/macro/addr1[5]`` (14.2 ns), whose new buffer sits
60 um from the pin on 3.2 mm of wire. 136 of the 2,356 nets that the round
routed have wires over 500 um longer than the half-perimeter of their
cells (up to 6.5 mm); their guides show that the incremental global route
sent them round: ``fb_bank0/net23447``'s 133 guides span x 1,124 to
1,938 um and y 503 to 1,511 um. The round's global route starts from the
routed wires of every other net, and the gcells at the SRAM pins and along
the north gap are full.

Judged at the round's global route (``ECO_GLOBAL_ONLY = 1``, nothing
written, the same repair), counting the touched nets whose guides reach
over 500 um beyond their pins' box: run G1 with 10% of the tracks
reserved, 30 nets (worst 2,828 um); run G0 with none, 25 (worst 1,555 um).
The round now reserves none (``ECO_LAYER_ADJUST``) and gives each net that
still detours one guide per layer, li1 to met4, over its pins' box widened
by two gcells (``ECO_DETOUR_GUIDES``), so that the detailed router, which
works on the free tracks themselves, routes it there. Run A13F tries both.

Run A13E: the round with diodes and the router's marker nets
------------------------------------------------------------

A12's route, ``flow/eco.tcl`` as in X1 with ``ECO_ANTENNA = 1`` and
``ECO_DRC_REPORT`` set to the route check of A12's patched route (below),
seven threads:

* check_antennas on the routed wires: 504 nets, 548 pins (as A12S); the
  repair inserted 2,538 diodes with every other cell held (one net already
  carrying diodes was left, GRT-0243); the timing repair 104 buffers and
  31 hold buffers; 2,673 new cells, 515 resized, 435 moved or reconnected,
  2,842 nets touched, 31 more from the route check's markers, 2,072 with
  wires removed.
* Detailed route: 33,592, 7,239, 6,063, 2,399, 1,753, 1,349, 1,166, 1,104,
  1,071, 987, 944, 928, 923 and 920 violations after passes 0 to 13; pass
  14 had run 57 minutes (916 at 90%) when the round was stopped so that
  the session's work could land; it wrote nothing and has no figures after
  it. It
  routed with the 10% share of X1, so its detours are X1's.

Run A13F: no share reserved, box guides for the detours
-------------------------------------------------------

As A13E, with the round of commit 6b61ea0 (no share of tracks reserved,
box guides): 25 touched nets still detoured at the global route (worst
``unit[1].butterfly/net14045``, 1,682 um beyond its pins' box) and got box
guides. Its detailed route stood higher than A13E's at each pass: 33,129,
8,258, 7,098, 3,648, 2,713, 2,372, 2,244, 2,096, 2,002, 1,898 and 1,785
after passes 0 to 10, and was stopped with A13E. Whether the box
guides or the tracks freed by the share cost those violations, and what
the round does to setup, are not known; the next run of the round ends
after pass 9 (``ECO_ROUTE_END_ITERATION``, since the late passes took 20
minutes to an hour each for about 10% fewer violations in X1) and is
judged on its extraction before any sign-off.

The route check
---------------

The router's report is written before the pin patches and counts every
NS Metal marker that they take (750 against 129 on A12). ``make
flow-route-check`` (``flow/route_check.tcl``, the router's own check on the
patched route, part of ``flow-route``) writes the report whose nets the
round routes again (``ECO_DRC_REPORT``); it stops on a database that does
not exist (seen on a variant without a route).

The flow
--------

* ``flow-eco`` now follows ``flow-route``, lays the pin patches again on
  the round's result and takes the route check's report by default; the
  round stays out of ``flow-finish`` until a run shows that it improves the
  route (X1 took setup at ss to -8.304 ns).
* The route's own antenna round stays as it was
  (``SKIP_ANTENNA_REPAIR_POST_DRT = 0``); runs A10 to A12 and these left it
  out.

Clock tree reading on A12S
--------------------------

On A12S's database with sign-off's ss parasitics, the leaves of ``clk``
span 3.20 to 4.90 ns (mean arrival at their sinks). The latest are the
``clk_regs`` branch's leaves in the column between ``ref_bank0`` and
``ref_bank1`` and below it (x 639 to 696 um, y 511 to 875 um): their
level-4 buffer ``clkbuf_4_4_0_clk_regs`` sits at (375, 1011) um, under
``ref_bank0``'s south edge, 270 to 500 um from the 18 leaf buffers that it
drives, and that net alone takes 0.84 ns (3.46 ns at its input, 4.29 to
4.30 ns at the leaves'). The branch's root runs from the ``clk`` port on
the south edge (1861, 19) through two delay buffers to the register file's
gate at (1518, 748) before it turns west. The earliest leaves are the fit
unit's (3.24 ns).

A trial on A12's tree (``4_cts.odb``, placement estimates at ss, a script
in the build folder, not committed) moved each of the 56 inner tree
buffers that lay over 150 um from the centroid of the cells they drive to
that centroid (clear of the macros by 20 um) and legalized them: the clk
skew rose from 1,210 to 1,841 ps and the mean from 4.266 to 4.672 ns. The
tree builder puts both children of a branch beside the branch point and
lets each drive its long wire, so moving buffers only moves the long wires
between levels; ``clkbuf_4_4_0_clk_regs`` is the one that the macro pushed
aside. The late leaves are a matter of the tree's topology against the
macro rows (a trunk along the central channel, as the plan asks) and of
balancing the gated branches, which needs a new tree and route; this
record does not run one.

Not run
-------

* No sign-off of a repaired route: neither A13E nor A13F ended.
* A clean-clone ``make signoff`` of the present flow.
* The B1 rehearsal on a route repaired by the round.
* A new clock tree.
