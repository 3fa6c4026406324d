Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and worked only from the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. A second review
of the plan added cases C1 to C5. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that is to
cover it. The state of each test is kept in the README and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A toggle handshake reset by one domain replays a CTRL start after a core reset, or acks an even-numbered request with OKAY that was never performed
     - high
     - Four-phase request and acknowledge, idle 0 on both sides. Each reset reaches the other domain as a registered level, both ends idle while either is in reset, AXI ready low until both are out of reset, SLVERR for a request caught by a core reset, an AXI reset drops a request the core has not sampled
     - bench runs ``reset_core`` and ``reset_axi``, and the unit bench ``axi_regs_tb``
   * - R2
     - Numerator 3*2^40 over denominator 2^41 normalizes to a mantissa ratio above 1, the radix-2 recurrence saturates and a delay of 3.0 samples reads about 2.0
     - high
     - Numerator normalized one place below the denominator, 33 quotient digits, sign applied after
     - model check, ``bin_path_tb`` ratios near 1 and 2, bench run ``sweep``
   * - R3
     - With all banks of a signal in one row, the cut at x = 900 um needs about 700 of 650 horizontal tracks and the central channel holds 68% density
     - high
     - Banks grouped by signal around their butterfly, two in each row; register file, AXI, feedback capture and sequencer in widened north channels; central channel at most 60%
     - placement and global route of the full design on the 44% outline, congestion map and cut count in ``runs/``
   * - R4
     - The south row leaves about 180 um for five channels that need about 207 um at half the met2 and met4 tracks
     - high
     - Mirrored neighbours so each channel faces one port-0 and one port-1 edge; channel widths from pin counts; about 60% track use accepted, proved by a trial global route
     - trial global route of the 44% outline in ``runs/``
   * - R5
     - Plain scan flops on a gated clock cannot build the B1 sticky fit-invalid flag that resets and clears by a write
     - high
     - Spare flops near the fit and the register file on ungated ``clk`` leaves, wide gates in every cluster; all control flops reset synchronously, so the flag's reset is logic on D
     - B1 rehearsal on the first routed A0 database
   * - R6
     - round(32768 cos 0) wraps to -1.0, so W^0 = -1 and every transform is wrong
     - medium
     - cos 0 stored as 0x7FFF, multiply skipped for indices 0 and 256, saturating negation
     - ``butterfly_tb``, bench runs ``tones`` and ``unity``
   * - R7
     - With the feedback 40 samples late, pairs 984 to 1023 carry wrapped feedback samples with the same valid
     - medium
     - ``out_edge`` marks every pair within the integer delay plus four guard samples of the wrap
     - bench run ``sweep`` with +40 and -25 samples
   * - R8
     - The macro Liberty has no hold arc on read data after the next rising edge, so STA shows 6 ns of false hold slack
     - medium
     - Each macro's clock arrives 0 to 300 ps after its capture flops' clocks, checked on the routed database
     - project script on the routed database (first full pass)
   * - R9
     - A 16x16 product in one stage takes about 10.9 ns at ss
     - medium
     - Eight fixed edges, first multiply stage ends in carry-save form, write from the output register through the crossbar
     - RTL assertion on every read-to-write-back, placed timing of the butterfly paths at ss
   * - R10
     - At ss no cell meets the 0.04 ns slew limit of the macros' address and mask pins, and repair stops with RSZ-0090
     - medium
     - Pins listed under ``[[timing.macro_pin]]``, transition limit in the SDC, run-time copy of the views for the flow
     - electrical check of a full sign-off run
   * - R11
     - A full-scale bin turned by 45 degrees or multiplied by 0.9 - j0.9 wraps in 16 bits
     - medium
     - The equalize pass halves its input, adds one to the feedback exponent and saturates on write-back
     - bench run ``tones``, ``bin_path_tb``
   * - C1
     - No unit applies the block exponents, so two equal signals leave at four and two times their input level
     - medium
     - ``out_stream`` scales each signal by its final exponent minus 10, with rounding and saturation
     - bench run ``unity`` and every data run
   * - C2
     - An asynchronous reset assertion in one domain changes the other domain's write enable inside its setup window
     - high
     - Both assertion and release pass a two-stage synchronizer, and every control flop resets synchronously, so each change is timed
     - bench runs ``reset_core`` and ``reset_axi``; timing of the registered reset levels in every run
   * - C3
     - The read-data hold check accepts 0 ps, and 5% variation on 1.0 ns of unshared latency with 50 ps of hold uncertainty leaves read data invalid 150 ps before capture
     - medium
     - The specification now requires, at ss and ff with derates, the earliest macro clock to follow the latest capture-flop clock by the flops' hold time plus 50 ps; not built yet (clock tree)
     - project script on the routed database
   * - C4
     - Capture units armed separately start on their own valids, so a late feedback stream shifts the measured delay
     - medium
     - Both units start in the first cycle after arming in which both valids are high; unequal valids discard the block and set CAPTURE_ERROR
     - bench run ``capture``
   * - C5
     - The pipeline adds before it multiplies, so a decimation-in- time inverse cannot run on it
     - medium
     - The inverse runs the same decimation-in-frequency butterfly on bit-reversed addresses with conjugated twiddles
     - ``butterfly_tb``, bench data runs

Weaknesses found since
----------------------

These were found by the model checks, the unit benches, the mutant runs and
the first placement. They stay listed until they are fixed or accepted.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - ID
     - Weakness
     - State
   * - W1
     - The phase unwrap stepped from bin to bin, so a bin without signal
       between two bands could add a whole turn, and every later bin
       carried it into the fit. A weak bin with signal can still move the
       unwrap by a turn on full-band noise, more often at larger delays.
       The B1 weight threshold zeroes weights only, so it does not cure
       this.
     - Bins without signal fixed by the anchored unwrap, and gaps whose
       phase change passes half a turn by the segment rule (reviews
       below). Weak bins with signal open, range stated in the specification
       (Fit). ``make model-check`` counts a block as slipped when it is
       more than 0.01 samples off, on full-band noise with seeds 7000 to
       7039 at each delay:

       * 0.3, -0.75, 1.25 and -1.5 samples: 0 of 160 blocks
       * 8.1 and -8.4 samples: 11 of 80, 0.42 to 1.56 samples wrong
       * 32.1 and -32.6 samples: 69 of 80, 0.10 to 5.68 samples wrong

       The check fails if more than one block in 40 slips up to 1.5
       samples. The vector set ``slip`` (seed 7000 at 32.1 samples,
       measured 31.39), run by bench run ``sweep``, holds the RTL
       bit-exact to the model on a slipped block. The other vectors use
       seeds that measure within 0.01 samples. A change of the unwrap rule
       needs a specification change and a new review.
   * - W2
     - Round half up in every stage leaves a positive bias that collects
       at the lowest indices: bin 0 is 12 to 17 LSB off after a forward
       transform, and output sample 0 about 45 input LSB after a round trip
       on noise.
     - Open, accepted for stepping A0. The model check allows for it at
       the 16 indices at each end.
   * - W3
     - The RTL synthesized to 102,818 cells and 0.592 mm2 of standard cells
       against the plan's 38,000 and 0.46 mm2, mostly in the per-bin path,
       and the 44% outline did not route globally (run P1, overflow
       44,351). The speed mapping (P5) and the channel density guides (P6a)
       brought it to 50,951 cells, 0.508 mm2 and a trial overflow of 5,140;
       with the spares and the scan chains (A1) the trial route of the
       placement overflowed by 18,286, 83% of it over the macros, and the
       flow's route after the clock tree by 12,312 with 10% of the tracks
       in reserve.
     - Open; all three floorplans are spent. See ``runs/p1-first-placement.rst``,
       ``runs/p6-channel-density.rst`` and ``runs/a1-first-full-pass.rst``.
   * - W4
     - The negative saturation of the equalize result cannot be reached:
       the gain-compensated bin and the Q1.15 coefficient bound the
       product below 2^30, so mutant 9 survives.
     - Accepted, no test can reach it.
   * - W5
     - Some mutants change no port, so no bench run of the sign-off can
       catch them, since its design check fails a bench that reaches
       inside the design. On the draw of the present RTL (``make
       ci-signoff`` at 8d3a2b7) two survive: the sequencer sets
       ``equalize_phase`` in the solve's cycles without ``fit_done``, so
       the equalize pass's clock gate opens during the solve (survivor
       105, control), and the fit sets ``before_valid`` at a block's first
       bin, so a block without a long gap passes through MERGE and TOTAL,
       two cycles later with the same delay (survivor 23). On the draw on
       843918c the two were clock-gate enables as well (103 and 110).
     - Accepted for the sign-off count (29 of 30, 19 of 20 in control,
       bars 26 and 14). Own checks catch both. ``sh
       tests/unit/run_unit_clocks.sh`` runs every bench run with a monitor
       on each clock gate cell (gated clocks still while the core is idle,
       one running in every cycle of a block) and, on the RTL, with a rule
       that the equalize pass's clock is still from a block's first
       spectrum bin through the edge that takes ``fit_done``. The bin
       path unit bench (``make unit``) checks that MERGE comes only in a
       block in which a segment ended on a long gap. Each check passes on
       the RTL and fails on a copy that carries its change. With the clock
       monitor bound in the bench (working tree of commit c51951d),
       ``signoff run signoff/aligner.toml --only
       lock,design,bench,mutants`` caught 30 of 30 and 20 of 20 mutants,
       and ``design`` failed on ``bench/inside``, so the monitors stay out
       of the sign-off bench.
   * - W6
     - The same-row assertion of the bank wrapper fires in every cycle
       before the first reset of an RTL simulation started from all ones.
     - Fixed. The assertion starts at the first core reset, which the
       wrapper takes as ``reset_n`` for this alone. All ten bench runs pass
       on the RTL from all ones (``+verilator+rand+reset+1``), and the
       assertion still fires after reset when a bank's write port is wired
       to its read port.
   * - W7
     - A weak, narrow carrier before a long gap gave the predicted step a
       slope from a few bins. With receiver noise that slope could be far
       off, and the step across the gap then slipped a turn at small delays
       that the anchored rule measured right. Example: noise on even bins,
       a carrier at f = -480 and -478 at 0.2 of the level of a band from
       f = 0 to 299, delay 0.25 samples, receiver phase 0.375 turn, 4 rms
       of receiver noise, seed 24. The partial fit over two bins (magnitudes
       22 and 1, D = 88) read -0.92 samples, and the block measured
       0.21204 samples. In stepping B1 a weak carrier often keeps a single
       weighted bin, so the fit before the gap had D = 0 and the whole step
       was taken modulo a turn.
     - Mended by the segment rule (review of the segment unwrap): the
       gap's turn is decided once the bins on both sides are summed, by the
       fit with the larger D.
   * - W8
     - The AXI slave's ready enable (``axi_slave/core_open``, on
       ``axi_clk``) sampled the first stage of the core reset
       synchronizer, so that stage fed two flops, and sign-off's crossings
       check failed the synchronizer of ``rst_n`` (run A18). A ready
       enable on the second stage alone falls at clk edge 4 when the
       ``axi_clk`` edges fall on clk edges 2 and 4, one edge after the
       core's flops took the reset.
     - Mended: the core's reset comes from a register after the second
       stage (``core_reset_sync``, parameter ``REGISTERED``), so the core's
       flops take a reset at the fourth clk edge, and the ready enable
       samples the second stage. Run A18R lays it out as an ECO on run
       A18's database (``make a0-reset``), and sign-off's crossings check
       passes the synchronizer of ``rst_n`` there. The readies'
       rule is the fifth clk edge (interface, AXI4-Lite). The bench run
       ``reset_core`` checks it at both ``axi_clk`` phases and fails at
       edge 5 on a copy of the RTL whose ready enable waits for the
       registered level alone. A core reset of one clk cycle, shorter
       than the interface's three edges, can pass between two ``axi_clk``
       edges without closing the readies, and an access accepted at its
       fourth edge is answered SLVERR; the bench's one-cycle reset waits
       four cycles before its reads.

Review of the physical plan
---------------------------

The redesigned floorplan (specification, Physical plan) was reviewed by a
reviewer who had no part in it and read only the requirements, that section
and the scripts it names, on the floorplan of run F2. The rows below are the
faults reported, each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - FR1
     - The crossing table's busiest cut of run F1 needs 789 wires of 702
       tracks (112%), and the vias of the supply rails take met3 tracks
       that the table counts
     - high
     - Open. The fenced fit unit of runs F2 to F3b made it worse (290,302
       overflow in F3b); the fence was taken off in run F4a
     - global route of run F2 after the tree (``runs/``)
   * - FR2
     - North banks follow their south partners, so widening the gap east of
       eq_coef narrowed fb_bank0/fb_bank1 from 91.9 to 85.5 um: 144 wires
       against 161 tracks at the plan's own rule, over 100% with the met4
       straps counted
     - high
     - Fixed: the north feedback banks keep a 110 um gap of their own (run
       F3 on)
     - floorplan check, global route
   * - FR3
     - Utilization counted on the rows that exist (5 um keep-out round the
       macros) is 46.8%, so the rows hold about 63% after 25% growth
     - medium
     - Open; the specification quotes the plan's definition, and the row
       density is to be added
     - global route after the tree
   * - FR4
     - Spares sized at 3% of the cell area grown by a quarter fall to 2.9%
       of the routed cell area if growth is larger
     - medium
     - The clusters by the fit unit and the register file now hold every
       cell twice, 4.7% of the cell area at placement (run F2)
     - spare check on the routed database
   * - FR5
     - The shortest SRAM clock chain (clkbuf_1 and a delay cell) can lag
       more than the 300 ps that the window allows at ss
     - high
     - Open; a bare clock buffer is to join the choices of
       ``flow/cts_post.tcl``, and the chains to be chosen on routed
       parasitics
     - ``make clock-check`` on the routed database
   * - FR6
     - The core tree's skew (1,086 ps at ss in run A1) and the trees'
       insertion (100 ps apart) fail the own clock check, and the flow
       builds the tree without level balancing
     - high
     - Open (the clock-tree design of the closure work); the AXI tree now
       has three delay cells
     - ``make clock-check``
   * - FR7
     - eq_coef's port 1 has pins on three faces, so its clock and csb1 do
       not all face the tie rows
     - low
     - Open; tying clk1 low needs a late RTL change with this row as its
       reason
     - routed database
   * - FR8
     - The specification's sizes and crossing table are run F1's while the
       scripts give run F2's
     - low
     - The sizes and crossing table are run F2's; the north gaps changed
       after it (FR2)
     - the specification
   * - FR9
     - The fit unit's fence spans the soft blockage at the bay's mouth, so
       fit cells are moved into the room left for the bay's wires
     - low
     - Fixed: a fenced cell that lands in a mouth is moved out of it
       (``flow/fences.tcl``), and the fit unit has no fence since run F4a
     - placement of run F4a

Review of the macro turn
------------------------

After run F4a the feedback banks were turned so that port 0 faces the
middle column, and the gaps were resized. A second reviewer with no part in
the change read the requirements and the Physical plan section, and worked
cases on the floorplan of run H0 (the turn at the 44% outline, gaps sized
from pin counts). The rows are the faults reported.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - ID
     - Failing case
     - Severity
     - Fix or state
     - Covered by
   * - FR10
     - Every bank's ``dout0`` drives nothing, so F4a's 32.14 um east gap held
       45 live wires, not 74. H0's end gaps, sized from pin counts, hold 35
       live wires in 24.78 and 25.70 um (1.41 and 1.36 wires/um), the load
       of the gap that overflowed
     - high
     - Fixed from run J0: gaps are sized from live wires (35, 77, 55, 75,
       77, 35) with the rest of the row shared out evenly (40, 63, 50, 60,
       63 and 40 um at the 44% outline)
     - global route of runs J0 to J2 after the tree
   * - FR11
     - The crossing budget still fails two cuts of the central channel at
       the 44% outline (740 and 780 wires on 702 tracks)
     - high
     - Open. Runs J1 and J2 grow the outline by 10% and 20% beside J0, as
       the closure plan allows once three floorplans have missed at 44%
     - global route of runs J0 to J2 after the tree
   * - FR12
     - A grown outline breaks the die-area goal (3,440,000 um2) and the
       floorplan check's 44% utilization
     - high
     - Accepted if only a grown outline routes; the miss then stands in
       ``signoff/pending`` with the best 44% figure and its cause
     - sign-off ``lock`` and the floorplan check
   * - FR13
     - ``scripts/floorplan_budget.tcl`` took every bank's read capture on
       its west side, so it failed eq_coef/fb_bank2 falsely after the turn
     - medium
     - Fixed: the read side is taken from the ``dout1[0]`` pin, as in
       ``flow/fences.tcl``
     - ``make flow-budget``
   * - FR14
     - The bay takes what is left of the north row, so it stays near 290 um
       while the other gaps grow with the outline (295 um at +20%)
     - medium
     - Open. Known for the grown outlines J1 and J2; at 44% the bay is
       286 um against the 250 um asked
     - floorplan check
   * - FR15
     - Timing-driven placement buffered fb_bank3's read nets where the
       flops first stood; the fence moved the flops and left the buffers,
       so ``dout1[29]`` ran 845 um out and back through the gap mouth
     - medium
     - Fixed from run J0: buffers between a read capture flop and its pin
       join the flop's fence (``flow/fences.tcl``)
     - placement of run J0
   * - FR16
     - The 110 um gap between fb_bank0 and fb_bank1 is left at the
       placer's density and holds 2,295 cells of butterfly 1 and the
       feedback crossbar, whose 577 nets leave it through its mouth
     - medium
     - Tried in run K0: every gap but the bay held to 25% density gave a
       trial route of 25,275 overflow against 25,601 for J0, so it was not
       kept
     - trial routes of runs J0 and K0

Review of the anchored unwrap
-----------------------------

The unwrap rule of the specification (Fit) changed from a step between
neighbouring bins to a step from the anchor, the last bin with a magnitude
of at least 1. A bin without signal (C >>> 9 = 0) has the CORDIC phase
18,182 or, for a vector of one LSB, a random phase. With the old rule, when
the phase at a band edge lay near half a turn from that value, the steps
into and out of the empty bins were each taken modulo a turn and the unwrap
gained a turn between the bands. We worked these cases through the new rule with the model:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Band-limited noise, 720 blocks (two carriers of 119 bins at
       f = +300 and -300, a band of abs(f) > 400, 300 bins at f = 100; 40
       seeds; receiver phase 0 to 15/16 turn in steps of 3/16; delay 0.25)
     - every block within 0.0001 samples; the old rule measured 129 blocks
       off by up to 1.71 samples (``make model-check``, fit delay,
       band-limited noise)
   * - Full-band noise, seeds 7000 to 7039
     - fewer slips at every delay (W1); 0 of 160 up to 1.5 samples against
       2
   * - First bins empty
     - bin -512 anchors the unwrap whatever its magnitude. The first bin
       with signal then lies a whole number of turns from its true
       unwrapped phase, and every later bin carries the same offset, so the
       slope is unchanged
   * - Single weighted bin, all-zero block
     - D = 0 as before (bench runs ``tones`` and ``zero_den``)
   * - Steps near a half turn (comb at 511.94 samples)
     - measured within 0.01 samples, bench run ``tones`` (set ``limits``)
   * - Stepping B1
     - the weight mask for m < 256 acts on the weight only, and the anchor
       still moves at m >= 1, so B1 keeps the same unwrap
   * - RTL cost
     - the previous-phase register becomes the anchor's phase, loaded only
       for a bin with signal, and ten flops hold the anchor's turns. The
       turn decision and its increment keep their depth

The vector sets ``sweep`` and ``zero_den`` were generated again, since the
seed search and the ratio block's bisection now meet other blocks. Vector
set ``band`` (two blocks at 12/16 turn) and bench run ``band`` hold the RTL
bit-exact to the model on band-limited noise.

Review of the predicted unwrap
------------------------------

The anchored rule takes the whole phase change across a run of empty bins
modulo a turn. Across a gap of G bins a delay of tau samples turns the phase
by G tau / 1,024 of a turn, so the unwrap gained a turn from
abs(tau) = 512 / G: from 0.64 samples for the band across the block end
(G = 801) and from 1.07 samples for the two carriers (G = 481). From 128
bins past the anchor the step is now predicted from the delay of the fit
over the bins up to the anchor (specification, Fit), which the fit's own
solver measures during the gap. We worked these cases through the new rule,
with the model and with a driver of ``rtl/fit.sv`` against the model bin by
bin:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Band-limited noise, the three shapes of the specification at 0.25,
       0.75, 1.0, 1.25, 1.5, -0.75 and -1.5 samples (seeds 1 to 12, six
       receiver phases, 1,512 blocks)
     - none off by more than 0.01 samples, worst 0.0002 (``make
       model-check``); the anchored rule has 648 off, up to 1.70 samples.
       A sweep of 12,600 blocks (seeds 1 to 100) found none off
   * - Full-band noise, seeds 7000 to 7039
     - unchanged: 0 of 160 slips up to 1.5 samples, 11 of 80 at 8 and 69
       of 80 at 32 (W1)
   * - Next anchor at every distance from 2 to 134, gaps running to the
       last bin, the first 1 to 1,023 bins empty, a block without signal
     - RTL and model equal in every unwrapped phase and in the delay
   * - Partial fit with D = 0 or N = 0, a slope at the limit of 2047
     - no prediction for D = 0, zero for N = 0, the limit applied, RTL equal
       to the model
   * - Width of u
     - a step adds at most 32,768, and a predicted step at most about
       512 g + 32,768 over g bins, so u stays within 2^25 and never wraps
   * - Gap solve time, worst normalization (abs(N) from 256 to 511 with
       D = 1, ten shifts)
     - done 82 cycles after its start, against the 120 cycles before the
       bin 128 past the anchor can enter; the bin path bench checks it on
       every block
   * - Input gaps (0 to 130 cycles between bins), back-to-back blocks
     - RTL equal to the model; the sequencer starts the equalize pass on
       ``fit_done`` and arms the next capture after the output, so no bin
       reaches the fit during a block's solve
   * - Weak narrow carrier before a long gap, receiver noise 4 and 30 rms,
       carrier levels 0.05 to 1.0 of the band, widths 1 to 4 bins, 1,920
       blocks
     - fault W7. Blocks off by more than 0.01 samples, at 0.25, -0.5 and
       1.0 samples together: 21 of 1,440 (anchored rule 0); at 1.5 samples:
       105 of 480 (anchored rule 329). Leaving out the prediction where
       the partial fit's D is below 2^12 gave 2 of 1,440 and 164 of 480,
       so no threshold on D helps at both ends and none was taken
   * - Stepping B1
     - the weight mask acts on the weight, the anchor still moves at
       m >= 1, so the partial fit is over the weighted bins only; RTL equal
       to the model, ``fit_invalid`` equal to ``fit_den_zero``, no fault
       of W7's kind seen
   * - RTL cost
     - the anchor's unwrapped phase as a 26-bit register, a 10-bit
       distance counter, a 12-bit slope, a 22-bit product register that
       starts at 2 - 128 s and subtracts s at each later bin (a 12 by 10
       bit multiplier missed setup at ss by 2.2 ns, run A16), a
       registered step before the add on the anchor's phase (one more
       pipeline stage), and copies of three moments for the solver (144
       flops). In a generic mapping the fit unit with the multiplier grew
       from 9,824 to 11,026 gates (0b057b8)

Review of the segment unwrap
----------------------------

The predicted step took its slope from the fit over the bins before a long
gap only. Where that fit had D = 0 the whole step was taken modulo a turn,
and where it rested on a few weak bins its slope could be off by more than
512 / g samples (W7). The specification (Fit) now unwraps every bin from its
anchor modulo a turn, splits the block into segments at gaps of 128 bins or
more, and decides each long gap's turn when the segment after it is
complete, by the fit with the larger D: the segment's own, or the best
segment fit before the gap. The bins before the gap then move by the turns
that the predicted step takes beyond the step modulo a turn. A turn added to
every bin leaves N unchanged, so moving the bins before the gap down by n
turns measures the same delay as moving every later bin up by n. We worked these cases through
the new rule with the model (``make model-check``, and the same check on
B1's patched model) and with the bin path's unit bench against the model.
The counts for the predicted step come from the model of commit 7cfdf2d,
with and without B1's weight rule:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Result
   * - Band-limited noise, the three shapes of the specification at 0.25,
       0.75, 1.0, 1.25, 1.5, -0.75 and -1.5 samples (seeds 1 to 12, six
       receiver phases, 1,512 blocks)
     - none off by more than 0.01 samples, as with the predicted step
   * - Full-band noise, seeds 7000 to 7039
     - unchanged: 0 of 160 slips up to 1.5 samples, 11 of 80 at 8 and 69
       of 80 at 32 (W1)
   * - Two carriers of 119 bins at f = +300 and -300, the one at -300 at
       0.3 and 0.5 of the other's amplitude, at 1.25, 1.5, -1.25 and -1.5
       samples, 20 noise draws at six receiver phases (960 blocks)
     - A0: none off (``make model-check``, fit delay, weak carrier), as
       with the predicted step. B1: none off; the predicted step with B1's
       weight rule had 102 off, by up to 1.45 samples
   * - Three carriers (19 bins at f = -400 at 0.3, 59 at f = 0 at 1.0, 39
       at f = +400 at 0.5), 4 rms of receiver noise, at 1.5 and -1.5
       samples (240 blocks)
     - A0: none off (fit delay, three carriers), as before. B1: none off;
       the predicted step had 32 off, by up to 2.57 samples
   * - Two bins at f and f + 2 for every even f from -500 to -442, at 0.2,
       0.3, 0.4 and 0.5 of a band from f = 0 to 299, 4 rms of receiver
       noise, at 0.25 and -0.5 samples (2,880 blocks)
     - none off in either stepping (fit delay, two bins). The predicted
       step had 11 off in A0, by up to 0.136 samples (W7), and none in B1
   * - A segment whose next anchor lies exactly 128 bins past its last
       anchor, so that the anchor enters in the cycle that completes the
       segment: a 200-bin band, a single bin 128 bins past it and a single
       bin after a later long gap, at 1.5, -1.5, 2.0 and -1.25 samples
       (bench case ``gap_edge``, four blocks)
     - the segment's fit joins the best fit before every later long gap,
       and the anchor starts the next segment; RTL equal to the model in
       both steppings (bench run ``band``, B1's bench)
   * - The unit bench's 27 cases (among them the band across the block
       end, two carriers and single bins in segment solves)
     - RTL equal to the model in every delay; at every segment end the
       segment's solve, the decision and the turns had ended (25 segment
       ends, 6 of them with turns, 5 decisions at the block end)
   * - Segment solve time, worst normalization
     - 82 cycles from eight bins past the anchor, six for the decision,
       at most 18 turns and one more for phase_moment's part: 107 cycles
       against the 120 before the bin 128 past the anchor enters; the unit
       bench checks at every segment end that all of it has ended
   * - Solve phase
     - at the block's end the last segment's solve, decision and turns
       come before the solve of the block: at most 210 cycles, up to 110
       more than a block without a long gap, inside both cycle limits
   * - Stepping B1
     - the weight mask acts on the weight, so each segment fit is over the
       weighted bins only and a weak carrier with one weighted bin has
       D = 0; the fit after the gap then decides
   * - RTL cost
     - a second set of the five sums for the bins before the segment (222
       flops) with their merge and turn adders, two 70-bit denominators and
       two 12-bit slopes for the decision, the gap's distance and step,
       and two 6-bit turn counts; the predicted step's slope, product
       register and prediction pipeline are gone
