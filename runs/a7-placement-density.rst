A7: placement density and repair on the route
=============================================

Run A6: a35k's settings from a clean checkout
---------------------------------------------

A clean clone of commit a79bb74 (the a35k settings: 35% outline, macro rows
in their routing cells, bay mouth at 45%, ``PLACE_DENSITY = 0.58``, no
repair on the route) with an empty build folder and ``HOME`` ran
``make signoff``. Synthesis to detailed placement took 10 minutes, the
clock tree 23 minutes. Its global route repeated a35k's exactly (2,016,532
resources, 591,332 used, 0 overflow markers, setup -2.19 ns, hold -0.02 ns,
TNS -55.76 ns on the route's estimates), which shows that the global route
does not depend on the thread count (a35k ran on four threads, A6 on
seven).

Densest 100 um bins of A6's global placement (standard cells only,
``build/density.tcl``, not committed)::

   x 1400 y  900  0.73  axi_slave 3,322 um2, fit_unit 2,064, regs 1,545
   x 2000 y  700  0.72  fwd_pipe 2,917, xspec_unit 1,842, eq_unit 430
   x 2000 y  800  0.70  unit[1].butterfly 3,292, fwd_pipe 1,994
   x  900 y  800  0.69  unit[0].butterfly 2,953, fit_unit 2,024, fwd_pipe 1,141

The placer's target is 0.58, but the fenced control units are moved onto
cells that the placer had already put in their box, and the through bus's
register columns are fixed slots that the placer fills around. With the
tree and repair adding 7 to 10 points, these bins end near 0.8, where
a35k's detailed route left most of its violations. A6 was stopped in its
second detailed pass once variant p50 had been judged.

Variants judged at the global route
-----------------------------------

Each variant's global route ran on four threads from a tree database
(``build/grvariant.sh``, not committed), with repair on the route
(``SKIP_INCREMENTAL_REPAIR = 0``) and no antenna repair.

* a6adj: A6's tree with ``GRT_LAYER_ADJUST = 0.4 0.3 0.1 0.1`` (more met1
  and met2 reserve). The route did not converge: 1,696, 1,363, 2,562 and
  3,196 markers after 10, 20, 30 and 40 extra passes; stopped.
* p50: placement with ``PLACE_DENSITY = 0.50`` (``make flow-cts
  FLOW_VARIANT=p50 PLACE_DENSITY=0.50``). The densest bins are 0.68
  (fwd_pipe, xspec_unit) and 0.67 (regs, eq_unit, axi_slave); 1,395 hold
  buffers after the tree (A6 1,446).
* p50adj: p50's tree with the reserve of a6adj: 1,734 and 1,747 markers
  after 10 and 20 extra passes; stopped.
* p50r: p50's tree with the flow's reserve (0.1 on met1 to met4)::

     Total          2015953        608761           30.20%             0 /  0 /  0
     global route: 0 overflow markers in congestion.rpt
     worst slack max -1.16   worst slack min 0.07   tns max -48.08
     (repair on the route)
     worst slack max -0.05   worst slack min 0.10   tns max -0.09
     global route: 0 overflow markers after repair

  Wire use grows 3% over a35k (608,761 against 591,332), and setup is
  better before repair (-1.16 against -2.19 ns).

Commit 8398a82 makes p50r's settings the flow's (``PLACE_DENSITY = 0.50``,
``SKIP_INCREMENTAL_REPAIR = 0``).

Detailed route of p50r
----------------------

Seven threads, 15 passes (``do-5_2_route`` of the flow on p50r's global
route). Violations after each pass, against a35k's:

=====  =======  =======
Pass   p50r     a35k
=====  =======  =======
0      58,403   72,923
1      42,421   51,508
2      40,560   49,233
3      11,814   10,742
4      4,496    7,508
5      2,692    6,356
6      2,115    5,375
7      1,874    5,006
8      1,679    4,263
9      1,449    3,084
10     1,044    not reached
11     866      not reached
12     849      not reached
13     846      not reached
14     840      not reached
=====  =======  =======

After pass 5, 2,692 markers (``5_route_drc.rpt-5.rpt``): 1,420 on met1,
713 on met4, 488 on met2; 1,363 shorts, 663 spacing, 661 non-sufficient
metal (met4 stubs at the SRAM pins on the macro edges, such as x 1051.41
to 1051.62 um on ref_bank1 and ref_bank3). The 100 um squares with most:
x 1500 y 800 (486: met1 shorts, in the control box), x 2200 y 1000 and
y 900 (273 and 194, below fb_bank0's south-east corner), x 1800 y 900 and
y 1000 (148 and 147, the bay's mouth by fb_bank0's west edge).
The route took
1 hour 50 minutes; its 840 violations: 656 non-sufficient metal on met4,
123 met1 shorts, 34 met1 spacing, 14 met4 spacing, 8 met2 shorts, 4 met2
spacing and 1 mcon spacing. 1,668 nets break an antenna rule (no antenna
repair runs).

The non-sufficient metal markers are short met4 stubs where a route meets
an SRAM pin on a macro edge that runs north to south: the pins of the
banks turned to face the middle column (for example ``dout1[29]`` of
fb_bank0, a 1.06 by 0.38 um met4 pin at its east edge x = 2280.74 um) and
twiddle's west edge. Each marker is a 0.21 by 0.19 um piece at the pin's
outer end; the kit's deck reads each as an m4.1 fault (0.3 um minimum
width). The likely cause, read from the markers and the LEF but not yet
from the wires themselves, is that met4 runs north to south, so a route
meets such a pin across its narrow side; access from met3 through a via
inside the pin would avoid it. They have stood
since the banks were turned (A4: m4.1 1,316 along the macro edges).

Sign-off of p50r
----------------

``signoff run signoff/aligner.toml -D variant=p50r --out
build/signoff/p50r`` (not recorded; run A7 below repeats it from a clean
checkout): ``SIGNOFF FAIL``, 21 checks pass (the lock among them), open:
routing, antenna, drc, lvs, slack, clocks, electrical, goals; the record
check fails since the run was not recorded.

* slack: setup -0.239 ns at ss (31 of 17,204 endpoints, worst
  ``unit[1].butterfly/im_first[3]`` to ``bottom_result[6]``); hold
  -0.014 ns in shift mode at ff (one endpoint, ``rst_n`` to the core
  reset synchronizer's first stage); A5: -19.65 and -1.277 ns.
* electrical: 1,338 slew misses at ss (worst 13.18 ns at
  ``ref_xbar/_0996_/A2``), 444 at tt, 260 at ff; 7 capacitance misses at
  ss (``axi_clk_delay021152/X`` 219.2 fF, the ``clk`` port 290.4 fF);
  ``scan_out[4]`` and ``scan_out[6]`` meet logic without a buffer.
* clocks: port-register skew on ``clk`` 0.599 ns at ss against 0.5 (65 of
  891 port registers, worst ``fb_capture/valid`` at 6.185 ns against a
  mean of 5.587 ns); clock slew at tt up to 302.8 ps on 55 of 7,776 pins
  (``fb_bank0``'s read capture flops) against 150 ps.
* routing: the router's 840 (as above); 46 shorts, most with the rails in
  the control box (x 1550 to 1555 um, y 856 to 876 um).
* drc: m4.1 1,312 (the met4 stubs), m1.2 23, m4.2 9, m2.2 4, ct.2 1.
* lvs: 17 shorts (the router's), no wire in an SRAM's inner met1 (that
  item passes now).
* antenna: 1,668 nets, worst ratio 544 against 400 on met2 into
  ``eq_coef``'s address buffers.
* grid and ir pass; goals: die area 4,639,850 um2 (the grown outline).

Repair stage on p50r's route (p50re)
------------------------------------

``flow/eco.tcl`` on a copy of p50r's routed database (four threads):
before repair, setup -0.082 ns and hold +0.335 ns at ss, 1,140 slew and 2
capacitance misses (the flow's own extraction); repair made 55 cells, sized
199 and moved or reconnected 85, on 913 nets. It then took 4,403 more nets
whose wires end on an extended point and removed the wires of 5,229 nets;
the detailed route of those nets rose to 759,976 violations after its
first pass (as run A2S's 819,559), so it was stopped. The stage stays out
of the flow until its route keeps to the touched nets.

Stepping B1 on p50r
-------------------

``make -k -f eco/b1.mk b1-eco b1-finish b1-spares b1-xor
A0_RESULTS=.../p50r ECO_WORK=build/eco-p50r``: with spares taken within
150 um the script stopped, since the eleventh NOR4 of the read term found
no free nor4 near (1538.6, 954.9) um: the register file lies further
spread at 0.50. Within 220 um (commit f58e28e makes that the default)
every tap is found, the new gates' 6,144 simulated patterns match, 137
nets are rerouted and no wire of an untouched net is changed; the route
leaves 1,454 violations, 572 of them on the change's nets (A5's database:
2,555), so the script's own check fails again.

Run A7: A0 from a clean checkout (release 1.1)
-----------------------------------------------

A clean clone of commit 8398a82 with an empty build folder and ``HOME`` and
only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set ran
``make signoff`` (started 01:42, sign-off verdict at about 04:50 UTC).
Its global route repeated p50r's (setup -1.16 ns before and -0.05 ns
after repair), its detailed route gave the same counts after every pass
(840 at the end, 1,668 antenna nets), and its ``6_final.odb`` has the same
SHA-256 as p50r's (3b7bb6e3...), so every figure of p50r's sign-off above
is A7's as well.

Sign-off (``signoff run --record``, figures in ``runs/signoff.csv``):
``SIGNOFF OPEN``, 20 checks pass (design, size, bench, structure,
crossings, coverage, equivalence, grid, placement, macros, mutants,
parasitics, corners, gate simulation, exceptions, constraints, SDC, power,
IR drop, the RTL comparison); open, each under its pending row: routing,
antenna, drc, lvs, slack, clocks, electrical, goals. The lock is not
applicable in a clone outside the project's folder; in the working tree,
p50r's run compared it and passed::

   setup_slack_ns   -0.239  (func, ss)     hold_slack_ns  -0.014 (shift, ff)
   ir_drop_mv       20.06   (1.11%; VDD 19.7 mV, 1.10%)
   placed_cells     64,791  cell_area_um2  719,843  wire_length_um 4,307,806
   power_mw         126.69

Run B1A7: stepping B1 on A7's database
--------------------------------------

In A7's clone, brought to commit f58e28e (B1's reach of 220 um; no A0 file
changes), ``make signoff-b1`` ran the patches and benches (the bin path's
unit bench 145,383 checks, all top-level runs pass), the XOR's own test
(A0 against itself passes, a moved cell fails on 12 layers), the ECO, the
finish, the spare report, the XOR, the synthesis of the patched RTL and
B1's whole sign-off:

* ECO: every tap found; 68 spares used within 220 um, 3,064 left free;
  the new gates' 6,144 simulated patterns match (2,306 set the flag, 163
  clear it, 233 read it); 137 nets rerouted with guides, 590 wires that the
  incremental global route took put back, none changed by detailed
  routing. The route leaves 1,454 router violations, 572 on the change's
  nets (B1S on A5: 2,555), so the script stops on its own check (a listed
  miss); ``b1-finish`` takes its database so that sign-off judges it.
* XOR through li1: 37 li1 polygons differ, between (1001.6, 533.5) and
  (1694.3, 991.7) um: the contact enclosures at the spares' pins.
* Sign-off: see ``signoff/pending`` under ``aligner_b1`` for each open
  item; equivalence with the patched RTL and the RTL comparison pass, as
  do the bench, coverage, mutants, structure, crossings, grid, IR drop and
  the SDC checks. Slack, clocks and electrical are A0's figures; the
  change adds routing faults in the control box (258 shorts in sign-off's
  count) and six LVS shorts.
