Sonneberg-ALN specification
===========================

Sonneberg-ALN is the feedback-path aligner of the linearizer. It captures a
block of 1,024 complex samples from the transmit reference and from the
feedback receiver, measures the delay between them in the frequency domain,
removes that delay and the feedback path's response, and streams time-aligned
sample pairs east. It is one flat sky130hd block with ten SRAM macros, clocked
by ``clk`` at 83.33 MHz (12.0 ns) with a 2:1 synchronous AXI4-Lite clock
``axi_clk`` (24.0 ns).

What is visible at the ports and registers is defined in the interface
specification. This document defines the processing, bit for bit, and the
structure that implements it. The reference model in ``model/`` follows this
document and is the arbiter where the RTL and the bench disagree.

Processing overview
-------------------

One block pair passes through these phases, run by the sequencer:

============  ================================================================  ==================  ===================
Phase         Work                                                              Cycles, two units   Cycles, one unit
============  ================================================================  ==================  ===================
ARMED         wait for the first cycle in which both stream valids are high     --                  --
CAPTURE       512 stream words from each signal into its banks                  512                 512
FORWARD       ten forward transform stages on each signal                       5,200               10,400
SPECTRUM      cross-spectrum, CORDIC vectoring and fit sums, one bin a cycle    about 1,070         about 1,070
SOLVE         last segment's fit and turns, then the solve of the block         at most 210         at most 210
EQUALIZE      phase ramp, CORDIC rotation, equalizer multiply, write-back       about 1,070         about 1,070
INVERSE       ten inverse transform stages on each signal                       5,200               10,400
OUTPUT        1,024 aligned pairs on the east port                              about 1,030         about 1,030
============  ================================================================  ==================  ===================

From the last capture sample to the last aligned output this is about 13,670
cycles with two butterfly units and about 24,070 with one, and up to 110 more
when a long gap lies before the last segment (Fit), inside the limits of
15,000 and 25,000. The bench measures the figure with ``out_ready``
held high. A pair leaves in every cycle in which ``out_ready`` is high.

Number formats
--------------

* A sample is complex, 16-bit two's complement I and Q. In a 32-bit word, I is
  in bits 31:16 and Q in bits 15:0. Every bank word, spectrum bin and result
  uses this layout.
* Twiddle words hold cos in bits 31:16 and sin in bits 15:0 of
  2 pi k / 1024 for k = 0 to 255, Q1.15. Firmware loads
  cos_k = min(round(32768 cos(2 pi k/1024)), 32767) and
  sin_k = round(32768 sin(2 pi k/1024)), so cos_0 is 0x7FFF.
* Equalizer coefficients are complex Q1.15, real part in bits 31:16 and
  imaginary part in bits 15:0. Word i serves bins 2i and 2i+1.
* Phases are 16-bit, 65,536 units to a turn, read as two's complement
  where a sign is needed.
* The delay is signed Q16.16 in samples. A positive delay means that the
  feedback lags the reference.

Below, ``>>>`` is an arithmetic right shift (floor division by a power of
two), ``sat16`` clamps to [-32768, 32767], ``rnd(s)`` is 2^(s-1) for s > 0 and
0 for s = 0, and ``bitrev10`` reverses the ten bits of an index.

Memories and bank mapping
-------------------------

Sample a (0 to 1023) of a signal lives in bank 2 a[9] + parity(a) at row
a[8:1], where parity is the XOR of all ten address bits. The two operands of
a radix-2 butterfly differ in one address bit, so their parities differ and
they always sit in different banks. The same holds for the two samples of a
capture word. Each bank reads on port 1 and writes on port 0, so every bank
serves one read and one write in each cycle.

================  ======================================  =====================================  ==============================
Instance          Macro                                   Port 0 (read-write)                    Port 1 (read)
================  ======================================  =====================================  ==============================
ref_bank0..3      sky130_sram_1kbyte_1rw1r_32x256_8       writes                                 reads
fb_bank0..3       sky130_sram_1kbyte_1rw1r_32x256_8       writes                                 reads
twiddle           sky130_sram_1kbyte_1rw1r_32x256_8       firmware while idle, butterfly 1       butterfly 0
eq_coef           sky130_sram_2kbyte_1rw1r_32x512_8       firmware while idle, equalize pass     deselected
================  ======================================  =====================================  ==============================

The macro latches its inputs at the rising edge. Read data appears after the
falling edge and is captured at the next rising edge by a flop in the
memory wrapper, which is placed beside the macro. A write is performed from
the inputs latched at the rising edge. The wrapper asserts that no cycle
reads and writes one row of one bank, since the macro leaves that case
undefined. SRAM contents survive both resets.

The macro Liberty has no arc for how long read data holds after the next
rising edge, so the clock tree must order the edges. At both the ss and the
ff corner, with 5% derates, the earliest clock arrival at each macro must
follow the latest clock arrival at its capture flops by at least the flops'
hold time plus 50 ps, and by no more than 300 ps. A project script checks
this on the routed database.

Capture
-------

The sequencer arms both capture units on a start. The units start together
in the first cycle after arming in which ``ref_valid`` and ``fb_valid`` are
both high, and take word 0 of each stream in that cycle. Each later cycle in
which both valids are high takes the next word, and a cycle in which both are
low is a gap. A cycle in which exactly one valid is high, after the start
and before word 511, discards the block, sets STATUS.CAPTURE_ERROR and
returns the sequencer to idle (or to ARMED in continuous mode).

Stream word w (0 to 511) holds sample 2w in bits 31:0 and sample 2w+1 in
bits 63:32. Both are written in the same cycle, to two banks of the same row.

Block floating point
--------------------

Each signal has a block exponent E, 0 after capture. Each write into a
signal's banks (capture, transform stage, equalize pass) is watched by a
range detector over every 16-bit component v written in that pass:

* r1 is set if v >= 2^13 or v < -2^13,
* r2 is set if v >= 2^14 or v < -2^14.

The next transform stage of that signal runs with shift s = 2 if r2, else 1
if r1, else 0, and E increases by s. The detector is cleared at the start of
each pass. After capture s is taken from the captured samples. The
equalize pass adds a fixed 1 to the feedback exponent. E is six bits wide.

Transform stages
----------------

Both transforms use the decimation-in-frequency butterfly. The forward
transform takes natural order and leaves bin k at address bitrev10(k). The
inverse runs the same butterfly on bit-reversed addresses with conjugated
twiddles, so it takes the bit-reversed spectrum and leaves sample n at
address n. Its two operands still differ in one address bit.

Stage t (0 to 9) has span h = 512 >> t and issues butterflies j = 0 to 511
in order. For butterfly j the logical addresses are

* top = (j >> (9 - t)) * 2h + (j & (h - 1)),
* bottom = top + h,
* twiddle index n = (j & (h - 1)) << t, 0 to 511.

The forward transform uses the logical addresses as they are, the inverse
uses bitrev10 of each.

With operands a (top) and b (bottom), shift s of the stage and 17-bit sums:

* top result: sat16((a + b + rnd(s)) >>> s) in each component,
* difference d = a - b.

The bottom result depends on the twiddle index:

* n = 0 (exactly 1): sat16((d + rnd(s)) >>> s) in each component.
* n = 256 (exactly -j forward, +j inverse): forward (d.im, -d.re), inverse
  (-d.im, d.re), each component then as for n = 0.
* otherwise the twiddle W = (wr, wi) is expanded from the table word
  (c, s_k) at idx = n & 255, with neg(v) = 32767 for v = -32768 and -v
  otherwise:

  ================  ====================  =====================
  Range             forward (wr, wi)      inverse (wr, wi)
  ================  ====================  =====================
  0 < n < 256       (c, neg(s_k))         (c, s_k)
  256 < n < 512     (neg(s_k), neg(c))    (neg(s_k), c)
  ================  ====================  =====================

  The exact products p.re = d.re wr - d.im wi and p.im = d.re wi + d.im wr
  give sat16((p + 2^(14+s)) >>> (15+s)) in each component.

The top result is written to the top address and the bottom result to the
bottom address. A stage ends when its last write is done, and the next stage
of that signal begins after it.

Butterfly pipeline
------------------

Read to write-back takes exactly eight cycles, which requirement 5 allows and
the stage schedule assumes. A testbench assertion holds every read-to-write
interval at eight. The pipeline has no spare stage.

=====  =========================================================================
Edge   Work
=====  =========================================================================
0      read addresses and twiddle address leave the butterfly's address register
1      the macros latch the addresses
2      the wrappers' capture flops take the read data
3      operand registers after the crossbar, twiddle expansion
4      add and subtract
5      the four products in two partial sums each (carry-save form)
6      compression, carry-propagate add, rounding and block scaling, saturation
7      output register
8      the macros latch the write from the output register through the crossbar
=====  =========================================================================

A stage of 512 butterflies costs 512 + 8 = 520 cycles, so a transform costs
5,200. With two units, unit 0 transforms the reference and unit 1 the
feedback, side by side. With one unit it transforms the reference and then
the feedback.

Spectrum pass
-------------

Bins are read in frequency order f = -512 to 511, bin k = f mod 1024, from
address bitrev10(k) of each signal. For reference bin R and feedback bin F:

* cross-spectrum C = F conj(R), exactly: C.re = F.re R.re + F.im R.im,
  C.im = F.im R.re - F.re R.im (33 bits),
* CORDIC input x0 = C.re >>> 9, y0 = C.im >>> 9.

CORDIC
------

One pipelined CORDIC of 26-bit x and y and a 16-bit z serves both passes,
one micro-rotation a stage, sixteen stages, with the angle table

atan_i = round(65536 atan(2^-i) / (2 pi)) =
8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

Vectoring (spectrum pass): if x0 < 0, x = -x0, y = -y0 and z = 0x8000,
otherwise x = x0, y = y0 and z = 0. Then for i = 0 to 15, with d = +1 if
y < 0 and -1 otherwise:

* x' = x - d (y >>> i), y' = y + d (x >>> i), z' = z - d atan_i (mod 2^16).

The magnitude is m = x >>> 8 (16 bits, unsigned) and the phase is p = z.

Rotation (equalize pass): if z[15] differs from z[14], x and y are negated
and 0x8000 is added to z. Then for i = 0 to 15, with d = +1 if z >= 0 (as a
signed 16-bit value) and -1 otherwise, the same three updates apply. The
result carries the CORDIC gain K = 1.64676.

Fit
---

The fit takes the bins in frequency order f = -512 to 511. The wrapped phase
is unwrapped from an anchor a, the last bin with signal:

* u(-512) = p(-512) sign-extended, and bin -512 is the first anchor,
* u(f) = u(a) + sext16(p(f) - p(a)), 26 bits signed, wrapping at 2^26,
* bin f becomes the anchor when m(f) >= 1.

A bin without signal carries no phase, so it takes its place relative to the
anchor and does not move it. Across g empty bins a delay of tau samples turns
the phase by -64 g tau phase units, which passes half a turn at
abs(tau) = 512 / g. Below 128 bins the change stays under half a turn up to
4 samples, so the step modulo a turn is right there. A gap of 128 bins or
more from the anchor is a long gap, and its turn is decided once the bins on
both sides of it have been summed:

* A long gap ends a segment. A segment is complete when the bin 128 past its
  last anchor enters, or at the block's last bin.
* Each segment has its own fit, the solve below over the sums of its own
  bins, with delay d (0 for N = 0) and denominator D.
* When a segment that follows a long gap is complete, the fit with the larger
  D gives the slope: the segment's own, or the best fit before the gap (the
  segment fit with the largest D among the segments before it, the earlier
  one on a tie). The slope is s = (d + 128) >>> 8, limited to -2047 and
  2047, in 1/256 sample, and s = 0 when that D is 0.
* Over the gap from anchor a to the segment's first bin b, with g = b - a
  and delta = p(b) - p(a) modulo 2^16, the predicted step is
  P = (2 - s g) >>> 2 and the step is P + sext16(delta - P). It differs from
  the step modulo a turn by n = (P + sext16(delta - P) - sext16(delta)) / 2^16
  turns, and every bin before the gap moves down by n turns: Sp and S1p of
  those bins change by -2^16 n S0 and -2^16 n S1.

The fit measures a segment's fit with its own solver during the gap after the
segment's last anchor, starting eight bins past it, and the next anchor or the
block's last bin stops that solve. It ends within 82 cycles and the decision
within six more. The sums before the gap then take one turn a cycle, at most
18, so all of it ends before the bin 120 past the anchor. At the block's end
the last segment is solved, decided and added to the sums before it, and the
solve of the block follows, so the fit ends at most 210 cycles after the last
bin's sums.

With weight w = m and x = f, the fit accumulates exact sums

S0 = sum w, S1 = sum w x, S2 = sum w x^2, Sp = sum w u, S1p = sum w x u

and then solves for the slope of u against x:

N = S0 S1p - S1 Sp, D = S0 S2 - S1^2.

The slope is N / D in phase units per bin, and since a delay of tau samples
turns the cross-spectrum by -64 f tau phase units, the delay is
-1024 N / D in Q16.16.

The division follows the normalized radix-2 digit recurrence (Simulating
computer division in Python, from non-restoring to radix-2 SRT, sections 2
and 3). Let msb(v) be the index of the highest one bit of v > 0.

* D_m = floor(D 2^(31 - msb(D))), in [2^31, 2^32),
* N_m = floor(abs(N) 2^(30 - msb(abs(N)))), in [2^30, 2^31), one place below the
  divisor, so the partial remainder stays below the divisor,
* q = floor(N_m 2^33 / D_m), 33 quotient digits at one a cycle,
* sh = msb(abs(N)) - msb(D) - 22, mag = q << sh for sh >= 0, q >> -sh otherwise,
  clamped to 2^31 - 1,
* the new delay is -mag for N > 0, +mag for N < 0 and 0 for N = 0.

When D = 0, stepping A0 leaves the delay register unchanged and completes
the block. The DELAY register takes the new value when the solve ends, and
the equalize pass of the same block uses it.

The measurement is within 0.01 samples of the true delay on these signals,
as the model check measures it:

* Full-band noise, for delays of up to 1.5 samples in magnitude, in at least
  39 of 40 blocks. The reference is complex white noise of 2,800 rms per
  component, and the feedback is a delayed copy cut from the same stream with
  4 rms of receiver noise per component. The others slip a turn in the
  unwrap, and larger delays slip more often (design review, W1).
* Band-limited noise, for delays of up to 1.5 samples in magnitude, in
  every block at any receiver phase. The reference is complex Gaussian
  noise in a band of bins with every other bin zero (two carriers of 119
  bins at f = +300 and -300, a band of abs(f) > 400 across the block end,
  or 300 bins from f = -50 to 249), the feedback is its circular delay
  turned by a receiver phase (0 to 15/16 turn in steps of 3/16), and each
  is scaled to a largest component of 20,000. The model check takes the
  delays 0.25, 0.75, 1.0, 1.25, 1.5, -0.75 and -1.5 samples.
* Carriers at different levels, built the same way, in every block at any
  receiver phase: the two carriers with the one at f = -300 at 0.3 or 0.5
  of the other's amplitude, at 1.25, 1.5, -1.25 and -1.5 samples; three
  carriers (19 bins at f = -400 at 0.3, 59 bins at f = 0 at 1.0, 39 bins at
  f = +400 at 0.5) with 4 rms of receiver noise per component, at 1.5 and
  -1.5 samples; and two bins at f and f + 2 (f from -500 to -442) at 0.2 to
  0.5 of a band from f = 0 to 299, with 4 rms of receiver noise, at 0.25
  and -0.5 samples.

Signal level, receiver noise and a circular or streaming delay all change
the figure.

Equalize pass
-------------

The pass reads feedback bins in natural order k = 0 to 1023, with
f = k - 1024 for k >= 512, and writes each result back to the bin's own
address, bitrev10(k). For delay register value d (Q16.16):

* phase ramp z = ((64 f d + 2^15) >>> 16) mod 2^16. The ramp is accumulated
  per bin in a 32-bit register, which gives exactly this value.
* CORDIC rotation of x0 = F.re << 8, y0 = F.im << 8 by z, giving (xr, yr).
* gain compensation and halving: g = (v 19898 + 2^23) >>> 24 for v = xr and
  v = yr, where 19898 = round(32768 / K).
* equalizer: with coefficient (cr, ci) from word k >> 1,
  e.re = g.re cr - g.im ci, e.im = g.re ci + g.im cr, exactly.
* result sat16((e + 2^14) >>> 15) in each component.

The halving keeps a full-scale bin turned onto an axis, or multiplied by a
coefficient with components that add to more than one, inside 16 bits. The
feedback exponent increases by one for it.

Output
------

After the inverse transforms, pair n (0 to 1023) is read from address n of
both signals. Each component v of a signal with final exponent E is returned
to input scale with sh = E - 10:

* sh >= 0: sat16(v << sh),
* sh < 0: (v + 2^(-sh-1)) >>> -sh.

``out_data`` holds the reference sample in bits 63:32 and the aligned
feedback sample in bits 31:0, and ``out_last`` marks pair 1023.

The alignment is a circular shift of the block, so the pairs next to the
wrap carry feedback samples that came around the block end. With
G = (abs(d) >> 16) + 4, ``out_edge`` marks pair n if n >= 1024 - G for d >= 0,
or n < G for d < 0, where d is the delay register during the output.

Clocks and resets
-----------------

``clk`` and ``axi_clk`` come from one PLL and rise together, so every path
between them is timed as synchronous. The AXI interface state machines run on
``axi_clk``. The register file, the status and every datapath run on
``clk``.

Each reset port is sampled by a two-stage synchronizer in its own domain, so
both assertion and release reach the logic at a clock edge. All control flops
reset synchronously from the synchronizer output; in the core domain that
output passes one more register, so the core's flops take a reset at the
fourth ``clk`` edge after ``rst_n`` changes. In ``test_mode`` the
synchronizer is bypassed and the port drives the reset directly. Datapath
pipelines have no reset. A unit's clock gate is enabled while the domain
is in reset, so its control flops take the reset.

A request moves from the AXI side to the core side as held data with a
four-phase request and acknowledge, idle 0 on both sides. Each domain's
synchronized reset reaches the other domain as a registered level, and both
ends of the handshake return to idle while either domain is in reset. The
AXI slave's ready enable also samples the second stage of the core's reset
synchronizer on ``axi_clk``, ahead of the core's reset register, so that the
ready signals fall before the core's flops take a reset. This path is timed as
synchronous from ``clk`` to ``axi_clk``, and the release still waits for the
registered level.

* A core reset alone stops processing, clears the registers and the
  sequencer, and holds the AXI ready signals low until the core is out of
  reset. An AXI request that the core reset catches after acceptance is
  answered with SLVERR.
* An AXI reset alone returns the AXI state machines to idle and drops any
  request that the core has not sampled. A request already sampled is
  completed inside the core, and its response is dropped. Registers and
  processing are untouched.
* The through bus has no reset and passes data through either reset.

Through bus
-----------

``fwd_out`` is ``fwd_in`` delayed by exactly two ``clk`` cycles, through two
192-bit register stages placed at one third and two thirds of the block's
width. The stages are never gated and are scanned.

Clock gating and scan
---------------------

Each capture unit, butterfly unit, the cross-spectrum, the CORDIC, the fit,
the equalize pass and the output stream has its own clock gate
(``sky130_fd_sc_hd__sdlclkp`` behind the ``clock_gate`` wrapper), enabled
while the unit works and while the core is in reset, with ``scan_en`` on its
test enable. The sequencer, the register file, the through bus and the AXI
interface are never gated.

Scan uses eight chains in the ``clk`` domain and one in the ``axi_clk``
domain. The scan ports stand in the RTL, with ``scan_out`` tied low until
the chains are stitched.

``scan_out`` is a test output and is valid in shift mode only. In functional
mode it shows the last flop of its chain, which is a datapath flop without
reset, so it can be unknown after reset. It is not a control output, and
chip integration must not use it outside test.

Physical plan
-------------

The ten macros stand in two rows along the north and south core edges, and
the logic sits in the central channel between the rows and in the gaps
between neighbouring macros. Signals use met1 to met4 only, and met5 carries
the supply grid alone. The SRAM LEFs obstruct met1 and met2 over the whole
macro and met3 and met4 over all but the pin access, so no signal crosses a
macro. Every unit therefore reaches the rest of the die only through the
central channel, and a cell in a gap only through the gap's mouth.

In run A1 the placer split small units across macros (the AXI slave on both
sides of twiddle, capture flops on the far side of their bank), and 87% of
the global route's overflow lay over the macros. We therefore give each
small unit a box free of macros and size each channel from a count of the
wires that must pass it.

Sizes
~~~~~

The outline of the requirements, 44% starting utilization on a 2:1 die, is
2622.00 x 1311.04 um. No floorplan routed there: after the clock tree the
global route overflowed by 12,312 (run A1), 22,693 (F1b), 50,562 (F4a) and
39,020 (J0, the present macro rows). We grew the die at 2:1 in steps of 10%,
15%, 20%, 30%, 35% and 40% of area, with the same scripts. The 20% step
left 1,963 after 100 router passes (runs J2, A2, A4, A5); 30% about 2,500
(g30, stopped), 35% 88 and 40% 202 (g35, g40). On the 35% step, with the
macro rows moved into their global-routing cells and the bay's mouth held
to 45% density (below), the route after the tree has no overflow (run
a35k, ``runs/a5-routing-cells.rst``). The die area goal of the
specification's limits (3,440,000 um2) is therefore missed and listed as
pending.

==========================  ===============================================================
Item                        Figure
==========================  ===============================================================
Die                         3046.12 x 1523.20 um, 4.6398 mm2, aspect 2.000
Core                        3013.00 x 1490.56 um at (16.56, 16.32), 548 rows of 2.72 um
Macros                      9 x (397.50 x 479.78) + 683.10 x 416.54 = 2,000,951 um2
Core less macros            4,491,057 - 2,000,951 = 2,490,106 um2
Cells at floorplan          617,089 um2 with scan (CI placement of commit 75d088d); 558,981 in run a35k
Utilization                 1.03 x 617,089 / 2,490,106 = 25.5%, planned 25.5 +- 1; 23.1% in run a35k
South row                   4 x 397.50 + 683.10 = 2,273.10 um of macros, 739.90 um of gaps
North row                   5 x 397.50 = 1,987.50 um of macros, 1,025.50 um of gaps
Central channel             1020.68 - 498.14 = 522.54 um high
South gaps, west to east    92.92, 147.14, 116.78, 140.30, 147.14, 95.62 um (run a35k)
North gaps, west to east    92.92, 147.14, 147.14, 286.98 (bay), 257.54, 93.78 um (run a35k)
==========================  ===============================================================

The global router counts a macro pin in its 6.9 um routing cell (cells
counted from the die's origin) that holds the pin's lower edge, and the
SRAM pins reach 1.06 um in from the macro edge. A pin whose cell lies
mostly under the macro has no capacity to leave it: run A5 had 69 such
markers at the channel edges. The south row and eq_coef therefore stand
1.2 to 1.9 um of their top edge into its cell (south row at 18.36 um, 2.04
um above the core edge; eq_coef 40.12 um), and the north row 0.3 to 1.2 um
of its bottom edge into its cell (1020.68 um, 6.10 um below the core's top
edge). Where the bay meets the central channel, by twiddle's south-east
corner, a 200 by 150 um box is held to 45% cell density: the AXI slave,
the register file and the fit unit packed a 100 um bin there to 83%, and
the router then detoured fit-unit nets by up to 1,200 um (run g35). The
bay's own south end, from its mouth up to 80 um above the north row's
bottom edge, is kept clear of cells at global placement, across the bay's
width: the bay's wires turn there into the central channel, and with a
third of that strip in cells the global route after the tree left
vertical overflow there (run A20; run A21 routes without it).

Utilization is the standard-cell area at floorplan, after scan replacement
and with 3% for spares, over the core less the macros. The die margin of at
least 16.32 um has no rows and serves as a routing gap. The north feedback
banks keep a gap of 110 um at the 44% outline between them for the
feedback pins (design review FR2), scaled with the other gaps, and the bay
takes the rest of the north row (design review FR14).

Macro rows
~~~~~~~~~~

The reference banks stand in the west and the feedback banks in the east,
two in each row, with twiddle over eq_coef in the middle column. The banks
are turned by 90 degrees, so that their 74-pin port 0 (write, and read for
twiddle) and 34-pin port 1 (read) face the gaps beside them, and the
four-pin group (``addr1[3:1]``, ``csb1``) faces the die edge. Each group
turns port 0 towards the middle column and port 1 towards the die edge:
east for the reference banks and twiddle, west for the feedback banks. The
end gaps then carry a read port only. eq_coef stays upright, port 0
facing the central channel, eight rows (21.76 um) and 2.04 um above the core edge. Those
rows hold the tie cells and the clock buffer of its deselected port 1, so
none of their wires runs round the macro.

=========  =============================  ===========  =============================
Row        Macros, west to east           Orientation  Port 0 faces
=========  =============================  ===========  =============================
North      ref_bank0, ref_bank1, twiddle  R90          east
North      fb_bank0, fb_bank1             MXR90        west
South      ref_bank2, ref_bank3           MYR90        east
South      eq_coef                        MX           north (central channel)
South      fb_bank2, fb_bank3             R270         west
=========  =============================  ===========  =============================

Lower-left corners lie on a 0.92 by 0.68 um grid (met2 and met4 in x, met1
and met3 in y).

Until run F4a every bank faced port 0 east. The 32 um gap between fb_bank3
and the core edge then held the wires of its port 0, and fb_bank3's own
nets left 2,325 overflow units after the tree, most of them over the macro.
A bank's ``dout0`` drives nothing, so port 0 has 42 live wires and port 1
35 (design review FR10). Each south gap is sized for the live wires that
face it (35, 77, 55, 75, 77 and 35 from west to east, the 24 south pins
included) at 1.96 wires a micron plus a supply pair, and the rest of the
row is shared out evenly. That gives 40, 63, 50, 60, 63 and 40 um at the
44% outline, scaled together to fill the row. The north banks stand over
their south partners and twiddle 63 um (scaled) east of ref_bank1, for the
77 wires of that gap. The rest of the middle column is the bay east of
twiddle, which brings the AXI pins down and faces port 0 of twiddle and
fb_bank0. Turning fb_bank0 back east, towards the feedback crossbar, left
5,782 overflow after the tree against 2,586 (runs M20 and J2).

The floorplan check asks of each gap 6.4 um for a met4 supply pair and 1 um
for every 1.96 wires of the macro edges and ports that face it (90% of half
the met2 and all the met4 tracks), and at least 250 um for the bay. On run
F1 (``scripts/check_floorplan.tcl``, working tree of commit c93a345) only
eq_coef/fb_bank2 missed, at 35.4 um for 64 wires against 39.1 um, and that
gap was widened to 42 um from run F2 on (the gap east of fb_bank2 gave the
6 um).

Signal pins stand at channel mouths, 5 um clear of the macros beside them,
on met3 on the west and east edges and on met2 on the north and south edges.

=====  ===================================================  ====  ===========================
Edge   Ports                                                Pins  Place
=====  ===================================================  ====  ===========================
West   ``fwd_in``, ``ref_valid``, ``ref_data``              257   central channel
East   ``fwd_out``, ``out_*``                               260   central channel
North  ``s_axi_*``                                          110   bay east of twiddle
North  ``fb_valid``, ``fb_data``                            65    gap fb_bank0/fb_bank1
South  clocks, resets, ``scan_*``, ``test_mode``            24    gap eq_coef/fb_bank2
=====  ===================================================  ====  ===========================

Unit placement
~~~~~~~~~~~~~~

After each global placement the fenced units are mapped into their boxes
(``flow/fences.tcl``). The box that holds the middle 96% of a unit's cells
moves to the nearest place inside its fence and shrinks only where it is
larger than the fence, and the rest are clamped, so the cells keep their
order and spacing. Stretching a unit onto its whole fence tripled the output
stream's own wire length in run F1. The placer's own regions are not used,
because it counts every blockage of the block as fixed area inside each
region and diverges. From run F3 on, a fenced cell that lands in a gap's mouth
is moved just out of it, so the mouth stays free for the gap's wires
(design review FR9), and each large box is held to the density that leaves
room for its unit, so that the box does not end over full.

* Read capture flops stand in an 18 um strip 6 um off their macro's read
  edge, and eq_coef's in the rows above it.
* The fit unit has no fence. Moved into the bay east of twiddle, it was
  scattered by legalization even when the bay was kept free for it (runs
  F3 and F3b). Its doubled spare clusters are chosen from its place after
  the first placement, which the second can move; the spare check on the
  routed database is to show that they are still within reach.
* The AXI slave, register file, sequencer and reset synchronizers sit in a
  320 um box of the central channel under the east half of twiddle, between
  the write ports of twiddle and eq_coef and beside the bay that brings the
  AXI pins.
* Each capture unit sits where its stream enters, and the output stream
  runs from the feedback group east to its pins. Left free, the placer drew
  the output stream to the reference crossbar, 2 mm from its pins (run F1).

Density guides (``flow/guides.tcl``) set the spread, with routability-driven
placement off, since its inflation pushed cells into the macro rows in runs
P5 and P6. Each gap mouth has a soft blockage 40 um deep, so the wires can
turn. Gaps under 60 um, which carry only their macros' wires and pins, are
held to 25% density and the tie rows under eq_coef to 20%. The other gaps
are left to the placer's density of 50%. The control box's north-east
corner, under the bay mouth's box (150 um west to 20 um east of twiddle's
east edge, 150 to 300 um below the north row), is held to 40%: there the
register file met the AXI bus's entry at 0.61 to 0.71 of the area in cells,
and the detailed routes of runs A8 and A9 left 183 and 280 met1 and met2
markers. The output stream's fence keeps 40 um below the north row, as the
other fences do (20 um up to run A10, where its edge met the mouth of the
gap east of fb_bank0). At 58% the placer packed the
control box and the through bus's register columns to 73% of a 100 um bin,
and the detailed route left most of its violations there (runs a35k, A6);
at 50% the densest bins are 67 to 68% and the detailed route of run A7
ends with 840 violations.

The two through-bus stages are fixed in 60 um columns of the central channel
at one third and two thirds of the die width (1015.4 and 2030.7 um on the
35% outline), in slots
of 24 sites so that a flop can be sized up in place.

Crossing table
~~~~~~~~~~~~~~

``scripts/floorplan_budget.tcl`` counts the nets that pass each gap and each
25 um cut of the central channel. It takes a unit's cells at one planned
point, a macro pin where it stands and a port where the pin placer put it. A
net enters the central channel at the mouth of each gap that holds one of
its ends and runs along it from its westmost to its eastmost end, unless all
its ends are in one gap. Macro pins that face the die edge reach the row's
nearest gap through the die margin. Scan connections are left out, since
the chains are stitched by location.

A gap gets 90% of the sum of half its met2 tracks (0.46 um pitch) and the
met4 tracks (0.92 um pitch) left beside a 6.4 um supply pair. The other half
of met2 serves the cells' own wiring. A cut of the central channel gets 90%
of the sum of its met3 tracks (0.68 um pitch) and a third of its met1 tracks
(0.34 um pitch), since the cells take the rest of met1. For 318.5 um this is
0.9 x (468 + 312) = 702 tracks.

Run F2, placement at the 44% outline (``make flow-budget``, on
``3_2_place_iop.odb``):

=======  =================  ==========  =====  ======  ====
Row      Gap or cut         Width (um)  Wires  Tracks  Use
=======  =================  ==========  =====  ======  ====
north    edge/ref_bank0     27.6        35     47      74%
north    ref_bank0/1        89.2        75     168     45%
north    ref_bank1/twiddle  49.6        74     90      82%
north    twiddle/fb_bank0   317.3       286    614     47%
north    fb_bank0/1         85.5        140    161     87%
north    fb_bank1/edge      32.1        41     56      73%
south    edge/ref_bank2     27.6        35     47      74%
south    ref_bank2/3        89.2        75     168     45%
south    ref_bank3/eq_coef  39.5        41     71      58%
south    eq_coef/fb_bank2   41.9        37     75      49%
south    fb_bank2/3         85.5        75     161     47%
south    fb_bank3/edge      32.1        41     56      73%
central  cut at x = 2116.6  318.5 high  749     702    107%
central  cut at x = 1316.6  318.5 high  740     702    105%
=======  =================  ==========  =====  ======  ====

Every gap fits, and the central channel does not at two cuts. At x = 2116.6
um, in the feedback group, the through bus takes 192 wires, butterfly 1 and
its crossbar 169, and the crossbar's wires to fb_bank0 and fb_bank2 79 each
(``BUDGET_CUT=2116``). The cuts of the reference group run at 50% to 74%.
The table takes each unit at one point, so it overstates the cuts inside a
large unit; the global route after the tree is the measure (runs/).

Power grid
~~~~~~~~~~

The grid (``flow/pdn.tcl``) has met1 rails on every row, 1.6 um met4 straps
at 27.14 um pitch per net wherever there is no macro, and 16 met5 straps per
net across the full die width:

* 11 pairs of 1.6 um at 27.2 um pitch in the central channel,
* a 1.74 um pair along each edge of each macro row, laid over the turned
  banks' east-west met4 bars so that vias join them along 388 um,
* a 1.74 um pair across eq_coef at mid-height, over its two upright bars.

Supply pins stand only at the two ends of each met5 strap
(``flow/supply_pins.tcl``), where the chip's grid feeds the block. The
static drop must stay within 3% of the supply on each rail (54 mV at the
typical corner, 1.80 V), with 4 mW added to each SRAM's Liberty power. It is
not yet measured on this floorplan (run A1's sign-off could not count it).

We estimate the met5 part from the geometry of run F1's grid, with the
PDK's typical sheet resistances (0.0285 ohm/sq on met5, 0.047 on met4,
0.125 on met1) and run A1's sign-off power of 129.8 mW on the bench
workload, 7.2 to 8.6 mW of it in each macro (73.7 mW in all, the 4 mW
included). Each strap is fed at both ends and has 46.7 ohm (1.6 um) or
43.0 ohm (1.74 um) over 2622 um, so an even load I drops I R / 8 at the
middle. Cell current is drawn evenly along the central straps, each bank's
is split over its two edge straps and spread along the bank, and eq_coef's
enters at its ring sides. The met4 ties between row and central straps in
the gaps are left out, so the row figures are pessimistic.

=====================================  =======  =======  ==========
Straps, per net                        Load     Drop     Of 1.80 V
=====================================  =======  =======  ==========
11 central, cells                      31.2 mA  16.5 mV  0.9%
2 north row, five macros               20.1 mA  52 mV    2.9%
2 south row, four banks                16.1 mA  32 mV    1.8%
1 across eq_coef                       4.8 mA   38 mV    2.1%
=====================================  =======  =======  ==========

The met4 and met1 runs between straps add a few microvolts. The north row
comes closest to the limit, because five macros share one pair at each
edge, and the sign-off measurement decides.

Netlist, legalization and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis keeps the hierarchy, so a module input that its parent ties to a
constant stays a signal inside the module, with the gates behind it. Before
the floorplan's tie repair every gate whose outputs are all constant
(OpenSTA's propagation from the tie cells) leaves the netlist, and each of
its nets that still reaches a kept pin or a port is driven by a tie cell
(``flow/constants.tcl``). In run A7 19 such nets held 294 of the 1,444 slew
misses at ss, up to 13.2 ns on an ``xnor2_1`` of tied inputs with 74 loads,
since the resizer does not buffer a constant net. The step stops if the
flow's SDC holds any case analysis, so that the scan and test logic is never
taken for constant.

Repair on the placement, the tree and the global route works to margins:
0.2 ns of setup and 20% of the slew and capacitance limits, since run A7's
route estimate ended at -0.05 ns against -0.239 ns at sign-off and 1,150 of
its slew misses lay between 0.75 and 0.95 ns. Output ports that share their
net with logic, or that a cell other than a buffer drives alone, get a
buffer of their own on the global route (``flow/port_buffers.tcl``;
``scan_out[4]`` and ``scan_out[6]`` in A7, ``scan_out[2]`` on a spare flop
in A11).

Every legalization from the clock tree on keeps a site free on each side
of the register file's, the AXI slave's and the output stream's cells
(``flow/padding.tcl``; the detailed placement's optimizer breaks instance
padding, so that step keeps the tie padding only): of the
184 router markers that run A7 left away from macro pins, 109 lay where the
AXI bus enters the control box and 35 below fb_bank0's south-east corner
among the output stream's cells.

Antennas are repaired on the global route first: one iteration of jumpers
and diodes, on nets whose estimated ratio comes within 20% of the limit
(``ANTENNA_MARGIN``; run A12: 6,849 diodes, 245 nets left by the estimate,
where A11 without margin had 4,238 and 251, and its detailed route 548).
The rest are repaired after the detailed route, in its own step: diodes
where a net breaks the rule, then the route again from its wires, one round.
On run A7's route one round took the nets that break the rule from 1,668 to
397 and ended the route at 854 violations (run p50b); on A9's it took three
hours and more, so runs A10 to A12 left it out. The repair round on the
routed database (``flow/eco.tcl``, ``make flow-eco``, with diodes on the
routed wires and the nets of the router's markers that the route check
``flow/route_check.tcl`` finds on the patched route) is meant to take its
place. Its detailed route exploded until the cause was found: the
extraction before the repair orders every wire anew in the database and
drops the router's patches (run A12E, 738,667 violations after one pass),
so the round now copies each wire before it extracts and puts it back
after (``wires_extract``, ``flow/wires.tcl``). On A12's route it then
converged (run X1, 959 violations after 16 passes), but its incremental
global route sent 136 of the nets it routed on detours of 500 um and more
and took setup at ss from -0.024 to -8.304 ns; the round reserves no
share of tracks for that route and gives a net that still detours a guide
over its pins' box (run A13F, stopped before its end). Until a round
improves the route, it stays out of ``flow-finish``. The detailed route
runs on a fixed thread count, pinned, since the router repeats its result
exactly only at a fixed thread count.

Spare cells stay FIRM through repair, and each spare flop hangs on a leaf
of the ungated ``clk`` tree (``flow/spare_clocks.tcl`` on the global
route): a spare flop left on a trunk net moves to the nearest leaf, and a
spare flop on a port path that arrives over 0.35 ns from the mean moves to
a leaf within 200 um that arrives nearer the mean, where there is one. On
the die's south edge there is none: the leaves there arrive 0.35 to 0.7 ns
after the mean at ss, which only the tree can change.

The SRAMs' signal pins are met4 rectangles of 0.38 by 1.06 um at the macro
edge. On a turned bank the pin lies across met4's routing direction, and
the detailed router ends its met4 wire on the pin's outer edge, where wire
and pin overlap over 0.15 to 0.21 um, under met4's 0.3 um minimum width:
656 router markers and 1,312 m4.1 errors in run A7, at every connected pin
of the turned banks and twiddle. Access from met3 below the pin is not
offered by the router for a pin on the top routing layer, and moving the
macros by a fraction of the met4 pitch only traded the markers for spacing
errors (a one-macro trial with 32 connected pins). After the detailed route,
``flow/pin_patches.py`` adds to each such wire's net a rectangle as wide as
the wire over the pin's whole short side, so that wire and pin meet over
their full width, unless it would come within met4's spacing of another
net. On A7's route it drew 674 patches and held back 25, and a LEF-based
met4 check counted 42 width errors (1,312 before) and the same 9 spacing
errors as before.

Clock tree
~~~~~~~~~~

Clocks are routed on met3 and met4. The tree builder balances ``clk``, with
its nine gated branches, and ``axi_clk``. It would give the twenty SRAM clock
pins a tree of their own, so they are taken off the net first
(``flow/cts_pre.tcl``) and then driven from the tree beside the leaf buffer
of the latest of their capture flops: a lead buffer there, on the leaf
buffer's own input net, drives the wire to a delay cell beside the pin
(``flow/cts_post.tcl``, ``MACRO_LEADS = sibling``). Run A7 hung the leads on
the leaf net itself, and fb_bank0's leaf then crossed the macro and gave its
capture flops 302.8 ps of clock slew at tt. The delay cell is chosen after
timing repair among six clock buffer and delay cells, each trial timed on a
fresh wire estimate; a pin still outside its window then gets a clkbuf_8 or
clkbuf_4 lead in place of the clkbuf_16 if that brings it in, and its delay
cell is chosen again.

The tree builder balances the nine gated branches against the free
registers' tree only coarsely: on A12's placement its branches' mean
arrivals lay 5.63 to 6.33 ns apart at ss and the free registers' tree,
whose leaves span the die, spread 644 ps, 1,098 ps in all (placement
estimates, runs/t2-clock-trim.rst). The clock trim (``flow/clock_trim.tcl``)
therefore gives each leaf buffer whose registers arrive early a chain of
delay cells in front of its input, to within 40 ps
(``CLOCK_TRIM_TOLERANCE``) of the latest leaf without a chain at the slow
scene; the leaf buffer keeps driving its registers, so their clock slew is
unchanged. It runs once the ``clk`` port buffer and the SRAM clock leads are
in, and a lead moves onto its leaf's chain. Registers hung directly on a
clock gate or on a branch buffer first get a clkbuf_4 of their own. Five
delay cells after the ``axi_clk`` port, chosen twice over among the delay
cells and clkbuf_1, bring the AXI registers' mean insertion nearest that of
``clk`` at both corners; a ``clkbuf_4``
after them drives the wire to the AXI tree's root, which loaded the last
delay cell with 219 fF in run A7 (98 fF allowed at ss). A ``clkbuf_16`` at
the ``clk`` port drives the 1.2 mm to the core tree's root, which the tree
builder places at the middle of the registers: in run A7 the port itself
drove it, 290 fF against the 199 fF that its driving cell allows.

The SDC puts 0.36 ns of setup and 0.05 ns of hold uncertainty on both
clocks, with 5% derates and 10% on the SRAMs. Port budgets count from the
mean register clock arrival of the built tree, so the insertion delay
itself has no budget. The clock check (``scripts/check_clocks.tcl``, one
corner a session) holds:

* each SRAM clock inside the window of the Memories section (R8),
* each tree's skew (latest less earliest register arrival) within 360 ps,
  the setup uncertainty that stands for it,
* the mean insertions of ``clk`` and ``axi_clk`` within 50 ps of each other,
  the hold uncertainty, since every path between them is timed as
  synchronous.

Run A1's tree had 992 clock buffers. "Tree" is its clock-tree database with
placement estimates, "routed" its final database with the sign-off run's
parasitics.

==========================  ==========  ==========  ============  ============
Run A1                      Tree, ss    Tree, ff    Routed, ss    Routed, ff
==========================  ==========  ==========  ============  ============
SRAM clocks in the window   10 of 10    10 of 10    7 of 10       9 of 10
SRAM clock lag              155 to      18 to       up to         eq_coef 11 ps,
                            221 ps      86 ps       453 ps        15 ps needed
``clk`` mean insertion      5.054 ns    1.940 ns    5.464 ns      not recorded
``clk`` skew                1,086 ps    468 ps      1,854 ps      712 ps
``axi_clk`` mean insertion  5.016 ns    1.980 ns    5.364 ns      not recorded
``axi_clk`` skew            144 ps      80 ps       1,810 ps      856 ps
Means apart                 38 ps       40 ps       100 ps        2 ps
==========================  ==========  ==========  ============  ============

The core tree's skew fails at both corners, because its gated branches are
balanced against the free ones only coarsely. On the routed database the
unrepaired long leaf wires move the windows from where the tree step set
them. The tree of run F1 is not yet recorded.

With the clock trim (runs/t2-clock-trim.rst), the own check reads ``clk``
skew 257 ps at ss and 134 ps at ff on run T3's clock-tree database
(A12's tree 1,210 ps at ss), every SRAM clock inside its window at both
corners, and the means 15 ps apart at ss and 136 ps at ff; on T3's routed
database the skew is 943 ps at ss and 279 ps at ff, so the trim's balance,
set on placement estimates, does not survive the route. On the routed
database of run T2, whose trim ran before the SRAM leads, the skew is 781
ps at ss and 254 ps at ff, the port registers within 0.395 ns and 9 of 10
SRAM clocks inside their window at ff. The AXI means miss at ff because the
core tree, with its long wires, slows 2.53 times from ff to ss and the AXI
tree with its chain of cells 2.74 times.

Scan and spares
~~~~~~~~~~~~~~~

Spares and chains join after the first global placement. The ``clk`` flops
are cut into eight strips of equal count from west to east, and the
``axi_clk`` flops make the ninth chain (``flow/stitch.tcl``). Each chain
runs up and down columns about 40 um wide, so it starts and ends near the
scan pins. A reset synchronizer's first stage can go metastable in
function, so it heads its chain, where it drives only the next scan input.
``scan_en`` fans out through one inverter per 150 um tile. Run A1 stitched
7,760 flops, 956 or 957 in each ``clk`` chain and 105 in the ``axi_clk``
chain.

Spares (``flow/spares.tcl``) take 3% of the cell area grown by a quarter, so
that they still hold 3% after repair, the trees and hold buffers have added
area. Clusters stand on a 120 um grid. No point is farther than 85 um from a
grid point, which leaves 15 um for a cluster's spread inside the 100 um that a
cell may be from a spare. Rows that the grid misses (above eq_coef) get points
of their own.

A cluster holds a tie cell, a scan flop and one each of ``inv``, ``nand2``,
``nor2``, ``nand4``, ``nor4``, ``a21oi``, ``o21ai``, ``a22oi``, ``mux2``,
``xor2`` and ``buf``, repeated up to its share. A cluster within 100 um of at
least 20 cells of the fit unit or the register file holds every cell twice,
and reset flops (``sdfrtp``) for the respin's sticky flag. Spare flops are on
ungated ``clk`` and in the chains, and the other spare inputs are tied.

Run A1 placed 2,829 spare cells in 123 clusters, 3.22% of the cell area on
the tree database, with every cell within 100 um of a spare (farthest
75.9 um). Reset spares were within 100 um of every fit cell but of only
89.9% of the register-file cells, against 90% asked.
