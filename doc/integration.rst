Sonneberg-ALN integration notes
===============================

``aligner`` is placed on the chip as one hard block of 3046.12 by
1523.20 um in sky130hd in release 1.1 (grown by 35% in area from the
2622.00 by 1311.04 um of the requirements, which did not route), with its
ten SRAM macros inside. Its signals use met1 to met4, and met5 carries its
power grid only. The chip joins it at pins on the four die edges and feeds
its supplies from met5 at the west and east edges.

The views of release 1.1 come from run A7 (A0, ``make signoff`` from a
clean checkout) and run B1A7 (B1 on A7's database), summarized in the run
record of A7. Figures come from run A1, the first full pass of stepping
A0, where no newer run replaces them; such a table says so. No run signed
off (A7 ends ``SIGNOFF OPEN`` with its misses listed in the README), so the
timing and layout figures describe a block that is still being closed. A
figure that no run has produced yet is marked *to be updated*.

Views
-----

``make handoff`` writes the views of a routed database and of the sign-off
run made on it into ``build/handoff/a0/`` (and ``build/handoff/b1/`` when
``HANDOFF_B1_DB`` names B1's result folder, with B1's spare report from
``make -f eco/b1.mk b1-spares``). The database and sign-off
folders are make variables (``HANDOFF_A0_DB``, ``HANDOFF_A0_SIGNOFF``), so the
same target serves any routed A0 database. The build stops when the sign-off
report does not list the SHA-256 of that database and GDS among its inputs,
or when any input is missing.

=========================  ===========================================================
File                       Contents
=========================  ===========================================================
``aligner.gds``            the flow's final GDS, SRAMs included
``aligner.lef``            abstract from ``write_abstract_lef -bloat_occupied_layers``
``aligner.v``              final netlist, flat
``lib/aligner_*.lib``      timing models at ss 1.60 V 100 C, tt 1.80 V 25 C, ff 1.95 V
                           -40 C, from ``write_timing_model`` in mode ``func``
``spef/aligner_*.spef``    sign-off's extraction at each corner
``sdc/``                   the block's constraints, ``func.sdc`` (which reads
                           ``aligner.sdc``) and ``shift.sdc``
``timing.txt``             setup and hold per mode and corner, from the sign-off report
``ir.txt``                 static drop per rail, from the sign-off report
``pins.tsv``               every pin shape with its edge, layer and centre
``spares.tsv``             spare cells by kind, placed and used
``eco_spares.rpt``         B1 only, the ECO's report of the spares it used
``source.txt``             the sign-off verdict and the hashes of database and GDS
``times.txt``              time taken by each step
=========================  ===========================================================

Each timing model is written in an openroad session of its own with one
corner loaded. With several corners loaded, the fast model would take the
slow corner's clock-to-output and hide hold misses at the chip level. The
models are written from copies of the SDC without ``set_driving_cell``,
since the model would otherwise count the block's assumed port driver into
every arc, on top of the chip's real one. The model's clock latency starts
at the block's clock pins, with no source latency.

The SPEF uses ``|`` as its hierarchy divider, because the flat netlist keeps
``/`` inside its instance and net names. A flat timing run at the chip level
reads ``aligner.v`` and each SPEF with that divider. The delivered SDC reads
the sign-off helper ``sdc.tcl`` for the port references described under
Port budgets, so it serves to reproduce the block's own timing, not as chip
constraints.

Pins
----

Every signal pin lies on the die edge that faces its neighbour in the slot.
The table is from run A6's database on the 3046.12 by 1523.20 um outline
(the pin places are set when the pins are placed, before global placement,
and no later stage moves them).

======  =====  ====================================================  =====  ==================
Edge    Layer  Ports                                                 Pins   Span along edge
======  =====  ====================================================  =====  ==================
west    met3   ``fwd_in[191:0]``, ``ref_data[63:0]``                 256    y 697.3 to 981.6
west    met3   ``ref_valid``                                         1      y 555.9
east    met3   ``fwd_out[191:0]``                                    192    y 696.7 to 870.1
east    met3   ``out_valid``, ``out_last``, ``out_edge``,            68     y 859.9 to 1003.3
               ``out_data[63:0]``, ``out_ready``
north   met2   ``s_axi_*`` (AXI4-Lite slave)                         110    x 1601.5 to 1878.0
north   met2   ``fb_valid``, ``fb_data[63:0]``                       65     x 2286.0 to 2533.0
south   met2   ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,       24     x 1856.8 to 1867.4
               ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
               ``scan_out[8:0]``
west    met5   ``VDD`` and ``VSS``, 46 pins each                     92     y 20.6 to 1498.2
east    met5   ``VDD`` and ``VSS``, 46 pins each                     92     y 20.6 to 1498.2
======  =====  ====================================================  =====  ==================

The AXI pins lie over the bay east of twiddle, the feedback pins over the
gap between fb_bank0 and fb_bank1, and the clock, reset and scan pins in
the gap between eq_coef and fb_bank2 (specification, Physical plan). Spans
are pin centres.

Signal pins are 0.30 by 0.80 um on met3 and 0.14 by 0.49 um on met2. The
abstract obstructs met1 to met5 over the whole block, so the chip routes
nothing across it and meets every pin at the edge.

Clocks
------

``clk`` (83.33 MHz, 12.0 ns) and ``axi_clk`` (41.67 MHz, 24.0 ns) must come
from one PLL with their rising edges aligned at the block's pins, so that
``axi_clk`` rises with every other ``clk`` edge. Every path between the two
domains is timed as synchronous, with no synchronizer, so any skew between
the two pins adds directly to the setup and hold of those paths. On run
A21's sign-off extraction (``make clock-pin-skew``, function mode), the
paths tolerate ``axi_clk`` lagging ``clk`` at the pins by up to 0.168 ns
and leading it by up to 0.194 ns, both bound at ff by hold (at ss 0.714 and
0.950 ns): ``regs/ack_rdata[16]`` to ``axi_slave/s_axi_rdata[16]`` (hold
slack 0.168 ns at ff) and ``axi_slave/req_wstrb[3]`` to
``regs/coef_wmask[3]`` (0.194 ns). The setup slack of the paths between the
clocks is at least 3.249 ns at ss.

Inside the block, each clock has its own tree, and the trees are built to
equal mean insertion at the registers. In scan shift, both clocks run at
25 MHz (40 ns).

Clock figures of run A21 on the routed database (mean and range of the
registers' clock arrival from the project's clock check, ``make
clock-check``, with the sign-off parasitics; the typical corner is not in
that check):

==============  ===============================  ===============================
Corner          ``clk`` arrival, mean (range)    ``axi_clk`` arrival, mean (range)
==============  ===============================  ===============================
ss 1.60 V 100C  4.747 ns (4.260 to 5.454)        4.879 ns (4.594 to 5.253)
ff 1.95 V -40C  1.747 ns (1.573 to 1.977)        1.731 ns (1.627 to 1.870)
==============  ===============================  ===============================

The ``clk`` pin loads its driver with 0.29 pF at ss (run A7 sign-off, over
its 0.199 pF limit), ``axi_clk`` with 6 fF (run A1 models). The chip's tree must allow for the latency of the
models when it balances the block against its own registers.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and may be driven asynchronously.
Each passes a two-stage synchronizer in its own domain, so assertion and
release both reach the logic at an edge of that clock: two ``axi_clk``
edges after ``axi_rst_n`` changes, and three ``clk`` edges after ``rst_n``
changes, since the core's reset passes one more register.
Each reset must be held low for at least three rising edges of its own
clock, with that clock running. In ``test_mode`` the
synchronizers are bypassed and the pins drive the flops directly.

===============  ===========================================================================
Reset alone      Effect
===============  ===========================================================================
``rst_n``        stops capture, processing and output, clears CTRL, STATUS, DELAY,
                 EXPONENT, BLOCKS and the sequencer, and drops ``out_valid``. The AXI
                 ready signals stay low until the core is out of reset, and an access
                 that it catches after acceptance is answered SLVERR (a read returns 0,
                 a window write may or may not land).
``axi_rst_n``    returns the AXI state machines to idle and drops a request that the
                 core has not sampled. A request already sampled completes inside the
                 core, and its response is dropped. Registers and processing are
                 untouched.
===============  ===========================================================================

Neither reset touches the through bus or the SRAM contents. The block's SDC
bounds the wire from each reset pin to its synchronizer to one period of its
clock (12 ns and 24 ns).

Port budgets
------------

The block was closed against these external delays. Every budget counts
from the mean clock arrival at the block's registers, not from the clock
pin, and the minimum is 0 ns throughout. Every input is taken as driven by a
``sky130_fd_sc_hd__buf_2`` and every output as loaded with 10 fF.

=====================================================  =========  =================  ==========
Ports                                                  Clock      Budget in func     In shift
=====================================================  =========  =================  ==========
``fwd_in``                                             clk        input 4.8 ns       16 ns
``fwd_out``                                            clk        output 4.8 ns      16 ns
``ref_valid``, ``ref_data``                            clk        input 5.4 ns       16 ns
``fb_valid``, ``fb_data``                              clk        input 6.0 ns       16 ns
``out_ready``                                          clk        input 4.8 ns       16 ns
``out_valid``, ``out_last``, ``out_edge``,             clk        output 4.8 ns      16 ns
``out_data``
``s_axi_*``                                            axi_clk    12.0 ns each way   16 ns
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``       clk        6.0 ns each way    16 ns
``scan_in[8]``, ``scan_out[8]``                        axi_clk    12.0 ns each way   16 ns
``test_mode``                                          axi_clk    static, 0 ns       static
=====================================================  =========  =================  ==========

The chip closes its side against the timing models, whose setup, hold and
clock-to-output arcs refer to the clock pins. The budgets above say what the
block assumed of its neighbours.

Through bus
-----------

``fwd_out`` carries ``fwd_in`` of two ``clk`` cycles earlier, through two
192-bit register stages that have no reset and no clock gate. The stages are
in the scan chains, so the bus toggles in scan shift. In run A1 the first
stage is placed at x = 844 to 888 um and the second at x = 1718 to 1762 um,
which splits the 2,622 um crossing into three wires of about 850 um. The
neighbours on either side may use up to 4.8 ns of the 12.0 ns cycle outside
the block, as in the budgets above.

Power
-----

``VDD`` and ``VSS`` each end in 30 met5 pins on the west edge and 30 on the
east edge, at the ends of the block's full-width met5 straps (1.6 um
squares, 1.74 um over the macro rows). These pins are the only feeds, and
the chip's met5 grid must join every one of them. Inside, met5 straps cross
met4 straps and the SRAMs' supply bars, and met1 rails feed the cells. The
SRAMs' ``vccd1`` and ``vssd1`` are on ``VDD`` and ``VSS``.

On the bench workload the block takes 126.7 mW at tt (run A7 sign-off), of
which 73.7 mW is in the macros, about 70 mA on each rail at 1.80 V.

The specification limits the block's own static drop to 3% of each rail
(54 mV at 1.80 V), from its met5 pins to the cells, with 4 mW taken in every
SRAM. The chip's drop up to those pins adds to it, so the chip must keep its
own grid within its total budget less the block's share.

=========================  ====================================================
Item                       Figure
=========================  ====================================================
Block limit, per rail      3% (54 mV), the specification's
Block drop, ``VDD``        19.7 mV worst, 1.10% (run A7 sign-off)
Block drop, ``VSS``        20.1 mV worst, 1.11% (run A7 sign-off)
=========================  ====================================================

The block thus uses about 37% of its own 3% limit on each rail (static,
with ideal supplies at its 92 met5 pin shapes per rail). Run A1's sign-off
could not count the drop, since 41 delay cells of the clock trees had
their supply pins on no net; the flow connects them since run A5.

Scan
----

Nine chains are stitched by location after placement, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 7 hold the ``clk`` flops and chain 8 the
``axi_clk`` flops, so no chain mixes clocks and no lockup latch is needed.

==============  =========  ======================================
Chains          Clock      Flops in run A1
==============  =========  ======================================
0 to 7          clk        956 or 957 each
8               axi_clk    105
==============  =========  ======================================

In shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at
25 MHz. ``scan_en`` also enables every clock gate, and ``test_mode`` bypasses
the reset synchronizers. In function both are held at 0 by the chip. Note
that every chain ends on a datapath flop without reset, so ``scan_out`` is
unknown after reset until the chains are shifted.

Spares
------

2,829 spare cells stand in 123 clusters on a 120 um grid, so that every
cell of the block has a spare within 100 um (farthest 75.9 um, run A1).
They take 3.22% of the cell area. Their inputs are tied in each cluster, the
flops sit on existing clock leaves and in the chains, and the flops near the
fit unit and the register file have an asynchronous reset for the respin.

=========  ======  =========  ===========================
Kind       Cells   Area um2   Used in A0 (run A1)
=========  ======  =========  ===========================
a21oi      246     1,231.2    0
a22oi      246     1,846.8    0
buf        123     615.6      0
inv        246     923.4      0
mux2       246     2,770.2    0
nand2      246     923.4      0
nand4      246     1,539.0    0
nor2       246     923.4      0
nor4       246     1,539.0    0
o21ai      246     1,231.2    0
sdfrtp     68      2,128.3    0
sdfxtp     178     4,715.8    0
xor2       123     1,077.3    0
conb       123     461.7      ties
=========  ======  =========  ===========================

Stepping B1 changes metal only and uses these spares. Its use of them is
*to be updated*: the B1 ECO on the A1 database stopped before it
reconnected any spare, so ``build/handoff/b1`` has not been built.

SRAM timing
-----------

The SRAM macros ship a typical Liberty view only. Every corner, in sign-off
and in the timing models, times them with that view and a 10% derate on
their delays. Figures that depend on it are therefore estimates: paths to
and from the macros in ``timing.txt``, the macros' clock windows, and the
macros' share of the power.

What was not run
----------------

* The timing models and the abstract were read back by OpenROAD (three
  models of one cell, the LEF at 2622 by 1311.04 um with 718 pins), but no
  chip-level timing or layout has used them yet.
* Flat timing of the block inside a chip.
* B1's views beyond those of its hand-off build (run record of A7).
