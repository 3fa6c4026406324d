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
patches in this folder, which ``eco/b1.mk`` applies to copies.

The change in the RTL
---------------------

The patched RTL is written in the form that the netlist change takes.

* The weight enters the fit at ``step_weight``. Only its low byte is masked,
  with ``in_magnitude[15:8] != 0``, since the high byte is already zero
  whenever the mask applies. The netlist change gates the D inputs of
  eight flops.
* The flag is one flop in ``regs``, ``fit_invalid_flag``, on the ungated
  ``clk``. It is reset at its asynchronous reset pin by the core reset after
  its synchronizer, so it must be built from an ``sdfrtp`` spare. It is set
  by ``solve_den_zero`` and cleared by a STATUS write with byte strobe 0 and
  bit 5 set. A set in the cycle of a clear wins, as for the other flags.
* ``solve_den_zero`` is the fit's own test, state NORMALIZE and a zero
  denominator, brought out as a new port of ``fit`` and ``bin_path``. A0
  leaves ``fit_den_zero`` open, and the floorplan step's
  ``eliminate_dead_logic`` removes its register, while the test itself stays
  in the netlist because it holds the delay register. The flag therefore
  rises one cycle before ``fit_done``, not with it.

Files
-----

=====================  ==============================================================
File                   Contents
=====================  ==============================================================
``b1.patch``           RTL: ``fit.sv``, ``bin_path.sv``, ``regs.sv``, ``aligner.sv``
``b1_doc.patch``       STATUS bit 5 in the interface, the weight rule in the specification
``b1_model.patch``     weight rule in ``model/aligner_model.py``
``b1_tb.patch``        top-level bench: FIT_INVALID after a zero-denominator block,
                       cleared by a write of one, not by a write without strobe 0,
                       and cleared by a core reset
``b1_unit.patch``      bin path bench: ``solve_den_zero`` leads ``fit_den_zero`` by a cycle
``b1_eco.tcl``         the ECO on A0's routed database
``b1.mk``              targets below
=====================  ==============================================================

Running it
----------

All targets run from the repository root, as ``make -f eco/b1.mk TARGET``.
``B1_WORK`` (``build/b1``) holds the patched copies.

==============  ==================================================================
Target          Does
==============  ==================================================================
``b1-rtl``      copies ``rtl/`` and applies ``b1.patch``
``b1-unit``     bin path bench on the patched RTL, with vectors from the patched model
``b1-bench``    every run of the top-level bench, with cases from the patched model
``b1-synth``    synthesis of the patched RTL (flow variant ``b1``), the reference
                netlist for equivalence
``b1-eco``      runs ``b1_eco.tcl`` on ``base/6_final.odb`` (``A0_DB``) and writes
                ``6_1_fill.odb`` of the ``b1`` variant
``b1-finish``   the flow's own ``do-6_report`` and ``do-gds`` on that database
==============  ==================================================================

The ECO script
--------------

The script changes no cell. It moves pins of placed spares (instances named
``spare_*``, inputs on their cluster's tie nets) between nets, creates the
nets between them, destroys the wires of every net that gained or lost a
pin and routes those again incrementally.

* It finds registers by their RTL names and the request nets by their
  top-level names. It finds the solve test, and the STATUS access decode
  that the other flags already use, by simulating the A0 netlist through the
  Liberty functions of its cells. The decode is covered by an AND of
  existing nets, chosen greedily, so the new logic stays small and local.
* Each gate is placed first as a point between the cells that it connects,
  and takes the nearest free spare of a suitable form within
  ``ECO_REACH_UM`` (150 um). Weak forms count as farther. A multiplexer
  serves as the AND gate of the weight mask, with a NAND2 and an inverter
  as the fallback.
* A spare that would drive more wire than it can within the 0.75 ns slew
  limit feeds a chain of spare ``buf_2`` instead, one every
  ``ECO_SEGMENT_UM`` (300 um). A new load far from an existing net is fed by
  a spare buffer next to that net, so that A0's driver keeps its load.
* The reset flop for the flag is the free ``sdfrtp`` nearest the STATUS
  decode whose clock is not behind a clock gate.
* Before routing, the new gates are simulated against the intended
  functions (6,144 patterns), and slew and load violations are counted
  before and after the change on placement estimates. Either miss stops the
  script.
* When the spares cannot build the change, the script prints each function
  that it needed, how many, which were missing, and the free cells of its
  forms within the reach, and stops with an error.
* Fill is removed before routing and put back after it. If detailed routing
  stops with DRT-1231 on a net that the change did not touch, that net goes
  into ``ECO_EXTRA_NETS`` and the script runs again.

The script relies on these properties of A0's database, and stops with an
error naming the one that is missing:

* the register names of ``rtl/`` (``step_weight``, ``state``,
  ``denominator``, ``delay``, ``fit_done``, ``read_step``, ``ack_rdata``
  and the STATUS flags) and the top-level names of the request nets, which
  hierarchical synthesis keeps,
* ``read_step`` encoded one-hot, the fit's state in three or seven bits,
* spares named and tied as ``flow/spares.tcl`` makes them, with ``sdfrtp``
  near the register file.

Rehearsal
---------

Before the first routed A0 database existed, the script was run up to its
routing step, without its incremental routing, on scratch copies of two A0
placements, with spares added by ``flow/spares.tcl``: the current one (the ``flow2`` run, ``3_place.odb``,
before the clock tree and the scan chains) and an older one of an earlier
RTL (``3_5_place_dp.odb``), whose netlist differs.

=========================================  ==================================  ===============================
Item                                       Current placement                   Older placement
=========================================  ==================================  ===============================
solve test                                 ``bin_path/fit_unit/net16768``,     ``bin_path/fit_unit/_15198_``,
                                           inverted                            inverted
STATUS clear term                          AND of two existing nets            AND of two existing nets
STATUS read term                           AND of three inverted nets          AND of two nets
spare cells used                           33 gates, one ``sdfrtp``            37 gates, one ``sdfrtp``
buffers among them                         14                                  19
slew, load violations (placement)          917, 3 before and after             633, 4 before and after
simulation of the new gates                6,144 patterns match                6,144 patterns match
=========================================  ==================================  ===============================

On the current placement the gates are 14 ``buf``, 8 ``mux2``, 3 ``nor4``,
3 ``nand2``, 3 ``inv``, one ``nand4`` and one ``a21oi``
(``reports/.../b1_spares.rpt``). Buffers are the scarce kind. Four repeat
the solve test, whose driver lies at the west edge, about 1.2 mm from the
STATUS decode. Four feed new loads from existing nets, and four carry the
outputs of weak spares. The register file's decode sits about 500 um from
``ack_rdata[5]``, so the read term crosses that distance too. More ``buf_2``
in the clusters near the fit and the register file would serve B1 better
than more of the other gates.

Each check of the script was seen to fail once. With ``ECO_REACH_UM=40`` it
stops and prints the shortfall table (one A21OI, six INV, four NAND2, two
BUF and the flop missing). With a wrong pin in the NAND4, A21OI or
multiplexer form its simulation stops it. Without the multiplexer form, the
NAND2 and inverter fallback added four slew violations and the guard
stopped it.

The script's routing section was run, unchanged, on a routed and filled
database of the flow's own small ``gcd`` design, after swapping one input
pin between two gates. It removed 1,407 fill shapes, rerouted the touched
nets (and two nets named in ``ECO_EXTRA_NETS``), and detailed routing ended
with no violation after four passes. Fill was put back (1,278 shapes), and
the antenna check found nothing.

On the benches:

=================================================  ===========================
Run                                                Result
=================================================  ===========================
``b1-unit``, patched RTL                           145,383 checks pass
A0 RTL against the patched model's vectors         3,066 checks fail
patched RTL with ``solve_den_zero`` on N = 0       2 checks fail
``b1-bench``, patched RTL, all ten runs            all pass
A0 RTL, patched bench, A0 cases, ``zero_den``      4 STATUS errors, fails
patched RTL, A0 bench, ``zero_den``                2 STATUS errors, fails
``b1-synth``                                       synthesizes, the flag is a ``dfrtp``
=================================================  ===========================

The weight rule changes the result of 6 of the 23 bin path cases and the
expected output of 5 of the 7 top-level cases. In the ``delay 100.3, small
bins`` case every bin falls below 256, so the denominator is zero and the
delay is kept.

On the routed A0 database of run A1
-----------------------------------

``make -f eco/b1.mk b1-eco`` on A1's ``6_final.odb`` stopped before any
change: ``B1: no net of the fit carries NORMALIZE and a zero denominator
(874 nets searched)``. The search that found the test on the placed
database does not find it once the chains are stitched, the clock tree is
built and timing is repaired; which of these hides it is not yet known.
The rehearsal needs that search to follow the routed netlist (or the test
net kept by name through the flow) before the spares can be judged.

Not run
-------

* The script past its search on a routed A0 database (see above), and so
  ``b1-finish``. The slew and load guard
  uses placement estimates, not extracted parasitics.
* Equivalence of the B1 netlist with the patched RTL, timing (including the
  recovery and removal checks at the flag's reset pin), DRC, LVS and the XOR
  of both GDS through li1. These belong to B1's own sign-off configuration,
  which does not exist yet.
* The scan chains through a used spare flop. The flag's flop stays in its
  chain, with its data input now functional.
* The ID register still reads stepping A0, so firmware cannot tell the
  steppings apart by it.
