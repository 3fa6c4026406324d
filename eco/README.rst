Stepping B1
===========

Stepping B1 adds the two changes that A0 ships without, as a metal-only ECO
on A0's routed database:

* bins whose cross-spectrum magnitude has its top eight bits zero (below 256)
  get zero fit weight,
* STATUS bit 5, FIT_INVALID, is set when the solve finds a zero denominator
  and cleared by writing one to it.

A0's RTL in ``rtl/`` stays as it is, so that make rebuilds A0's database.
B1's changes to the RTL, the model, the benches and the documents are
patches in this folder, which ``eco/b1.mk`` applies to copies in
``build/eco-work/b1``.

The change in the RTL
---------------------

The patched RTL is written in the form that the netlist change takes, so
that equivalence can match it register by register.

* The weight enters the fit at ``step_weight``. Only its low byte is masked,
  with ``in_magnitude[15:8] != 0``, since the high byte is already zero
  whenever the mask applies. The netlist change gates the D inputs of
  eight flops.
* The flag is one flop in ``regs``, ``fit_invalid_flag``, on the ungated
  ``clk``. It is reset at its asynchronous reset pin by ``core_reset_n``, so
  it must be built from an ``sdfrtp`` spare. It is set by ``fit_invalid`` and
  cleared by a STATUS write with byte strobe 0 and bit 5 set. A set in the
  cycle of a clear wins, as for the other flags.
* ``fit_invalid`` is ``fit_done && denominator == 0``, a new port of ``fit``
  and ``bin_path``. It equals ``fit_den_zero`` in every cycle, because the
  denominator register still holds the value that NORMALIZE tested when
  ``fit_done`` rises, and NORMALIZE's shifts never turn a nonzero
  denominator to zero. ``fit_den_zero`` itself cannot serve: A0 leaves it
  open and layout removes its register. The flag rises in the cycle after
  ``fit_done``.

Files
-----

========================  ==============================================================
File                      Contents
========================  ==============================================================
``b1.patch``              RTL: ``fit.sv``, ``bin_path.sv``, ``regs.sv``, ``aligner.sv``
``b1_doc.patch``          STATUS bit 5 in the interface, the weight rule and B1's delay figure in the specification
``b1_model.patch``        weight rule in the model, the ``threshold`` and ``weak_carrier`` cases
``b1_tb.patch``           top-level bench: FIT_INVALID and both cases (below)
``b1_unit.patch``         bin path bench: ``fit_invalid`` equals ``fit_den_zero`` in every cycle
``b1_design.json``        B1's design for its sign-off: the patched RTL, bench and cases
``b1_eco.tcl``            the ECO on A0's routed database
``netlist.tcl``           netlist queries that both ECOs use: names, Liberty functions, taps
``a0_reset_eco.tcl``      stepping A0's own ECO: the core reset's register on run A18's
                          database (``make a0-reset`` at commit 7cfdf2d, run A18R)
``spare_report.tcl``      spare cells used and free, by kind and region, of a database
``xor_base_layers.py``    XOR of two GDS over every layer through li1
``move_one_cell.py``      a copy of a GDS with one cell moved, for the XOR's own test
``b1.mk``                 targets below
========================  ==============================================================

The bench covers the flag in the ``zero_den`` run. After the all-zero
block, FIT_INVALID reads one; a write of bit 5 without byte strobe 0 and a
write of DONE alone keep it, and a write of bit 5 clears it. The
``threshold`` case follows: a strong tone at bin 10 and two weak tones at
bins 40 and 41, whose cross-spectrum magnitudes the model puts exactly at
256 in block 0 and at 255 in block 1. Block 0 solves (the weak bins keep
their weight), and block 1 has D = 0 (the strong bin alone is weighted),
sets the flag and keeps the delay. Block 1 is then run again and a core
reset after its solve clears the flag.

The ``band`` run follows its own case with ``weak_carrier``: noise in the
bins from f = 241 to 359 and from f = -359 to -241, with the lower carrier
at 0.3 of the other's amplitude in block 0 and at 0.5 in block 1, delayed
by 1.25 samples and turned by a receiver phase, with no receiver noise. In
both blocks the weight mask leaves the weak carrier a single weighted
bin, so the turn across the long gap between the carriers rests on the
strong carrier's fit. DELAY must read the model's value, which is within
0.01 samples of 1.25. The case script stops when a block keeps more or
fewer weighted bins below f = 0, or when the model measures it wrong.

Running it
----------

All targets run from the repository root, as ``make -f eco/b1.mk TARGET``,
at two threads. ``make -f eco/b1.mk b1`` runs them in the order below.

==================  ==================================================================
Target              Does
==================  ==================================================================
``b1-model-check``  the model check on the patched model, with B1's cases (not in ``b1``)
``b1-unit``         bin path bench on the patched RTL, with vectors from the patched model
``b1-bench``        every run of the top-level bench, with cases from the patched model
``b1-lock``         ``signoff run signoff/aligner_b1.toml`` with ``--only lock,design``
                    and with ``--only bench``
``b1-xor-test``     the XOR on A0 against itself (must pass) and against a copy with one
                    cell moved (must fail)
``b1-eco``          ``b1_eco.tcl`` on ``A0_DB`` (A0's ``6_final.odb``), writing
                    ``6_1_fill.odb`` of the variant ``b1`` in ``build/eco-work``
``b1-finish``       the flow's ``do-6_report`` and ``do-gds`` on that database
``b1-spares``       the spare report of A0 and of B1
``b1-xor``          the XOR of A0's and B1's GDS
``b1-synth``        synthesis of the patched RTL, the reference netlist for equivalence
==================  ==================================================================

The ECO script
--------------

The script changes no cell and moves none. It moves pins of placed spares
(instances named ``spare_*``, inputs on their cluster's tie cell) between
nets, creates the nets between them, destroys the wires of every net that
gained or lost a pin and routes those again incrementally (global route
``-start_incremental`` before the edits and ``-end_incremental`` after,
detailed route, metal fill, ``global_connect``).

Every tap comes from a name that survives synthesis, scan insertion, the
clock tree and repair. Net names do not survive repair, so none is used.

=====================  =================================================================
Signal                 Tap
=====================  =================================================================
in_magnitude           D of ``bin_path/fit_unit/step_weight[15:0]``
fit_done               Q of ``bin_path/fit_unit/fit_done``
denominator            Q of ``bin_path/fit_unit/denominator[69:0]``, or of
                       ``bin_path/fit_unit/denominator_zero`` where the database has it
request                Q of ``axi_slave/req``, ``req_write``, ``req_wstrb[0]``,
                       ``req_wdata[5]`` (the held write data and strobes, named after
                       their ports), ``write_address[13:2]``, ``read_address[13:2]``
handshake              Q of ``regs/ack``, ``regs/core_in_reset``, ``axi_slave/axi_in_reset``
read step idle         Q of the ``regs/read_step`` flop that the core reset sets
core reset             output of the cell that selects ``rst_n`` on ``test_mode``, after
                       the register that ``core_reset_sync/second_stage`` feeds at D
STATUS read data       D and DE of ``regs/ack_rdata[5]``
=====================  =================================================================

* A tap also takes every net that carries the same value through buffers
  and pairs of inverters, judged by the cells' Liberty functions, and a
  new gate connects to the copy nearest to it.
* A D pin counts as a tap only on a flop without an enable. The read step's
  IDLE code is found by simulating each ``read_step`` D cone in three values
  with the core reset asserted and every other input unknown. The reset
  multiplexer is checked against its function over all eight input codes.
* A missing register, port or cell, or a tap whose function does not
  match, stops the script with an error naming it. Nothing is searched for
  by simulating unnamed nets.
* The STATUS decode and the zero test are built as AND trees of those taps
  in NOR and NAND levels. Each four-input gate is followed by an inverter
  from its own cluster, since a ``nor4_1`` or ``nand4_1`` drives only about
  30 um within the 0.75 ns slew limit.
* Placement of the gates, the choice of spares within ``ECO_REACH_UM``
  (220 um; 150 um up to run B1S), repeaters every ``ECO_SEGMENT_UM`` (300 um), the slew and load
  guard and the simulation of the new gates (6,144 patterns) against their
  functions are as in the first rehearsal. When the spares cannot build the
  change, the script prints each function that it needed, how many were
  missing and the free cells of its forms near the first missing one, and
  stops.
* A repeater is a ``buf`` spare, or a ``mux2`` spare with its select left
  on tie-low and its A0 input driven, where no ``buf`` gains a quarter
  segment toward the target; a multiplexer's segment is 240 of a buffer's
  300 um.
* The flag's reset takes the copy of ``core_reset_n`` whose driver is
  nearest the flop among those that keep the count of slew misses
  (placement estimate); eight copies are tried, then the script stops.
* Routing changes the nets of the change only. Every net's wire is kept in a
  copy before the incremental global route opens, since that route takes
  the wires of nets in its overflow areas (1,781 on run A2S's database,
  1,840 on run A4's). After it, only the touched nets keep their guides,
  each other net whose wire differs from its copy gets the copy back, and
  detailed routing runs ``ECO_ROUTE_END_ITERATION`` + 1 passes (five).
  Afterwards each untouched net's wire is compared with its copy again and
  put back where routing changed it, with the count printed. The copies,
  the guides and the restore are procedures of ``flow/wires.tcl``, which
  A0's repair stage (``flow/eco.tcl``) uses too.
* After routing, violations on the nets of the change stop the script. A0's
  own violations elsewhere are counted and left to sign-off.

On the routed A0 database of run A1
-----------------------------------

``make -f eco/b1.mk b1-eco`` on A1's ``6_final.odb`` finds every tap and
stops at the spare count::

  B1: no register holds the zero test, it is rebuilt from bin_path/fit_unit/denominator[69:0]
  B1: core_reset_n is core_reset_n and 18 buffered copies
  B1: regs/read_step is one-hot, IDLE is bit 0
  B1: the spares within 150 um cannot build the change
    function needed  missing
    BUF        56       22
    NOR4       33       11
    FLOP        1        0  sdfrtp 10, one taken

A0 keeps no register for the zero test, so the 70-bit test takes 22 NOR4
and their inverters in the fit region, where each cluster holds two. The
STATUS decode reads the write and read address registers in the AXI slave,
about 500 um from the register file, and needs buffered taps from there.
With a reach of 600 um (a trial only) the script still misses 56 of 140
buffers. No spare was reconnected and no B1 database or GDS was written.

The zero test would cost one gate if A0 registered it. Replacing
``assign denominator_zero = denominator == '0;`` in ``fit.sv`` by a flop
``denominator_zero`` gives the same value in every NORMALIZE cycle, because
the denominator does not change in MAGNITUDE and NORMALIZE's shifts keep it
zero or nonzero. The flop keeps its name through layout, and the script
takes it when present. With that change the bin path bench on A0's vectors
passes (94,447 checks). It is a change to the frozen A0 RTL and is not made
here.

Results
-------

Run on A1's database (``build/flow/results/sky130hd/aligner/base``) with
the patches of this folder:

==============================================  ==========================================
Run                                             Result
==============================================  ==========================================
``b1-unit``                                     145,383 checks pass
``b1-bench``, all ten runs                      all pass, ``zero_den`` with the flag and
                                                ``threshold`` blocks
``signoff run ... --only lock,design``          lock passes; design 13 of 14, fails on a
                                                ``bind`` in the working copy of the bench
``b1-eco``                                      every tap found; stops, 22 BUF and 11 NOR4
                                                short within 150 um
``b1-xor-test``, A0 against A0                  58 layers, 29,222,041 shapes, no
                                                difference (39 s)
``b1-xor-test``, one ``inv_2`` moved 0.46 um    fails on nwell, diff and more
``spare_report.tcl`` on A0                      2,706 spares, none used (123 ``buf``,
                                                68 ``sdfrtp``, 246 of each other gate)
==============================================  ==========================================

Release 1.0
-----------

The runs on A0's routed databases of run A2S (rehearsals E2 to E6) and of
the release run A4 (run B1R) are in the run record of release 1.0 in
``runs/``, with their figures. In short:

* every tap is found, and the spares within 150 um build the change (67
  spares used); the simulation of the new gates passes;
* the route of the change stops the script on its own check: on A2S's
  database 2,395 of 16,758 router violations involve the 135 touched
  nets, which pass through the square of A0's densest violations (fit
  unit, control box and the bay's mouth);
* the XOR through li1 finds the li1 enclosures of the contacts at the
  spares' pins (38 polygons on A2S's database), so layers through li1 are
  not identical;
* ``b1-finish`` takes the ECO's database even when the script stopped on
  its own check, so that sign-off judges it.

Release 1.1
-----------

Run B1A7 (``make signoff-b1`` on run A7's database, the floorplan placed at
a density of 0.50; run record of A7 in ``runs/``):

* every tap is found; the spares within 220 um build the change (68 used,
  3,064 free); within 150 um the eleventh NOR4 of the read term had no
  free nor4 near (1538.6, 954.9) um, since the register file is spread
  further at 0.50;
* the route of the change leaves 572 router violations on its 137 nets
  (1,454 in all, with A0's 840), in the control box where A0's own
  violations lie, so the script stops on its own check;
* the XOR through li1 finds 37 li1 polygons (the contact enclosures at the
  spares' pins), and sign-off's frozen check 125 li1 changes.

Stepping A0 of run A18R
-----------------------

Run B1A18R (``make signoff-b1 A0_VARIANT=reset`` on run A18R's database,
commit 9312068; run record of A18R in ``runs/``):

* the core reset multiplexer is found behind the reset register that the
  A0 ECO built from a spare flop, and every other tap is found; the spares
  within 220 um build the change (65 used, with A0's 2 for the reset
  register and its buffer); the simulation of the new gates passes on
  6,144 patterns;
* the route of the change leaves 561 router violations on its 132 nets
  (746 in all) after its four passes, which fell from 2,315 to 1,526, 938
  and 746; the script stops on its own check;
* the XOR through li1 finds 30 li1 polygons (the contact enclosures at the
  spares' pins), and sign-off's frozen check 120 li1 changes;
* before the a22oi's reach went to 80 um, the ECO stopped on its slew
  check on A18's database (run B1A18) and on A18R's: the a22oi that builds
  ``flag_clear_7`` reached 0.77 ns at 109 um on placement estimates.

Stepping A0 of run A21
----------------------

Run B1A21 (the steps of ``make signoff-b1`` on run A21's database, commit
7f4c41b; ``runs/a21-bay-south.rst``), the layout of the present RTL:

* the core reset multiplexer is found behind the register after the
  synchronizer's second stage, which synthesis names
  ``core_reset_sync/synced_n``, and every other tap is found; the spares
  within 220 um build the change; the simulation of the new gates passes
  on 6,144 patterns;
* the route of the change leaves 866 router violations on its 135 nets
  (2,848 in all, with A0's 2,336) after its four passes, which fell from
  4,133 to 3,518, 3,333, 3,036 and 2,848; the script stops on its own
  check;
* the XOR through li1 finds 32 li1 polygons (the contact enclosures at the
  spares' pins), and sign-off's frozen check 123 li1 changes.

Not run
-------

* The scan chains through a used spare flop. The flag's flop stays in its
  chain, with its data input now functional.
* The ID register still reads stepping A0, so firmware cannot tell the
  steppings apart by it.
