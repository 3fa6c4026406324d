Sonneberg-ALN interface
=======================

This document defines what is seen at the ports and registers of
``aligner``, fully enough to verify the block from it. The processing behind
the registers is defined in the specification.

Ports
-----

Every input is modelled with a ``sky130_fd_sc_hd__buf_2`` driver and every
output with a 10 fF load.

===============  =====  ======  =========  ==========================================================
Port             Dir    Width   Clock      Function
===============  =====  ======  =========  ==========================================================
clk              in     1                  core clock, 83.33 MHz
rst_n            in     1                  core reset, active low, asynchronous to ``clk``
axi_clk          in     1                  AXI clock, 41.67 MHz, rises with every other ``clk`` edge
axi_rst_n        in     1                  AXI reset, active low, asynchronous to ``axi_clk``
fwd_in           in     192     clk        through bus from the actuator
fwd_out          out    192     clk        through bus, ``fwd_in`` two cycles later
ref_valid        in     1       clk        reference word valid
ref_data         in     64      clk        reference word, two complex samples
fb_valid         in     1       clk        feedback word valid
fb_data          in     64      clk        feedback word, two complex samples
out_valid        out    1       clk        aligned pair valid
out_ready        in     1       clk        aligned pair accepted when high with ``out_valid``
out_data         out    64      clk        reference sample in 63:32, aligned feedback sample in 31:0
out_last         out    1       clk        marks pair 1023 of a block
out_edge         out    1       clk        marks pairs that wrapped around the block end
s_axi_awaddr     in     14      axi_clk    write address, byte address
s_axi_awvalid    in     1       axi_clk
s_axi_awready    out    1       axi_clk
s_axi_wdata      in     32      axi_clk
s_axi_wstrb      in     4       axi_clk    byte enables
s_axi_wvalid     in     1       axi_clk
s_axi_wready     out    1       axi_clk
s_axi_bresp      out    2       axi_clk    OKAY (0) or SLVERR (2)
s_axi_bvalid     out    1       axi_clk
s_axi_bready     in     1       axi_clk
s_axi_araddr     in     14      axi_clk    read address, byte address
s_axi_arvalid    in     1       axi_clk
s_axi_arready    out    1       axi_clk
s_axi_rdata      out    32      axi_clk
s_axi_rresp      out    2       axi_clk    OKAY (0) or SLVERR (2)
s_axi_rvalid     out    1       axi_clk
s_axi_rready     in     1       axi_clk
scan_en          in     1                  scan shift enable, 0 in function
test_mode        in     1                  test mode, 0 in function
scan_in          in     9                  scan chain inputs
scan_out         out    9                  scan chain outputs, valid in shift mode only
===============  =====  ======  =========  ==========================================================

Streams
-------

A stream word holds sample 2w in bits 31:0 and sample 2w+1 in bits 63:32,
each with I in the upper 16 bits and Q in the lower 16 bits. The stream
inputs have no ready, because the converters behind them cannot stall.
Words are ignored unless a capture is running, and always while the core is
in reset.

Capture starts in the first cycle after arming in which both valids are
high, and takes 512 words of each stream. A START arms the capture between
the acceptance of its write and its response, so word 0 is the first word
with both valids after that. In continuous mode, with both valids held
high, word 0 of the next block is the word of the second ``clk`` edge after
the last transfer. Both streams must present their
words in the same cycles. A cycle in which exactly one valid is high during
the capture discards the block and sets STATUS.CAPTURE_ERROR, so the two
blocks always start together and the measured delay does not depend on when
the streams begin.

Aligned output
--------------

The output is a valid/ready port. A pair is transferred in a cycle in which
``out_valid`` and ``out_ready`` are both high. Once raised, ``out_valid``
stays high and ``out_data``, ``out_last`` and ``out_edge`` stay stable until
the transfer. Pairs leave in order n = 0 to 1023, and ``out_last`` marks
pair 1023. ``out_valid`` is low while the core is in reset.

Pair n holds the reference sample n and the feedback sample n after
alignment, both at input scale. With delay register value d and
G = (abs(d) >> 16) + 4, ``out_edge`` is high on pair n when n >= 1024 - G for
d >= 0, or n < G for d < 0.

Through bus
-----------

``fwd_out`` in cycle t equals ``fwd_in`` in cycle t - 2. The bus is not
reset and is not affected by either reset.

AXI4-Lite
---------

The slave serves one access at a time. Address and data of a write may
arrive in either order and are held until both are present. An access is
in progress from the cycle after its last part is accepted (the later of
write address and write data, or the read address) until its response is
accepted, and all three ready signals are low during that time and while
either domain is in reset. A read address can still be accepted while only
one part of a write is held. When a complete write and a read address are
accepted in the same cycle, the write is served first. Addresses are byte
addresses, and bits 1:0 are ignored. Every access is answered OKAY except
those listed as SLVERR below. An access is answered within three ``axi_clk``
cycles of its acceptance, five for a window read (for a read accepted with a
write, counted from the write's response). From the fifth ``clk`` edge
after ``rst_n`` falls the ready signals are low.

Registers
---------

=======  =================  ======  ===========  =============================================================
Offset   Name               Access  Reset        Fields
=======  =================  ======  ===========  =============================================================
0x000    ID                 RO      0x414C4E00   block identifier, stepping A0
0x004    CTRL               RW      0            bit 0 START, bit 1 CONTINUOUS
0x008    STATUS             mixed   0            see below
0x00C    DELAY              RO      0            measured delay, signed Q16.16 samples
0x010    EXPONENT           RO      0            bits 5:0 reference, 13:8 feedback final block exponent, updated when DONE is set
0x014    BLOCKS             RO      0            bits 15:0 completed blocks, wrapping
=======  =================  ======  ===========  =============================================================

DELAY is within 0.01 samples of the true delay in at least 39 of 40 blocks
of full-band noise and in every block of band-limited noise at any receiver
phase, for delays of up to 1.5 samples in magnitude. Band-limited noise is
one band, or carriers with empty bins between them, at one level or at
different levels (a carrier at 0.3 of another's amplitude, or two bins at
0.2 of a band's), with up to 4 rms of receiver noise per component where
the specification (Fit) gives it. The specification (Fit) defines these
signals and the delays checked for each. Signal level, receiver noise and
a circular or streaming delay all change the figure.

CTRL.START reads 0. Writing 1 to it while idle arms a capture. CTRL.CONTINUOUS
re-arms the capture at the end of every block while it is set.

=====  ===============  ======  ============================================================
Bit    Name             Access  Meaning
=====  ===============  ======  ============================================================
0      BUSY             RO      the sequencer is not idle (armed, capturing, processing or sending)
1      ARMED            RO      waiting for both stream valids
2      DONE             W1C     set when the last pair of a block is transferred
3      CAPTURE_ERROR    W1C     set when a capture is discarded for unequal valids
4      START_IGNORED    W1C     set when START is written while busy
5      (reserved)       RO 0    free for the fit-invalid flag of stepping B1
31:6   (reserved)       RO 0
=====  ===============  ======  ============================================================

When a block ends, DONE, BLOCKS and EXPONENT are updated, and BUSY falls or
the capture re-arms, together at the ``clk`` edge after the last transfer.
When a capture is discarded, CAPTURE_ERROR is set, and BUSY falls or the
capture re-arms, together at the ``clk`` edge after the cycle with one valid.

Register writes honour ``s_axi_wstrb`` per byte. Bits of RO registers and
reserved bits ignore writes.

Memory windows
--------------

==============  ===========  ============================  =======================================
Range           Words        Memory                        Contents
==============  ===========  ============================  =======================================
0x1000-0x13FC   256          twiddle                       cos in 31:16, sin in 15:0, Q1.15
0x2000-0x27FC   512          eq_coef                       coefficient for bins 2i and 2i+1
==============  ===========  ============================  =======================================

A window is written and read back while STATUS.BUSY is low. Writes use
``s_axi_wstrb`` as byte mask. The memories keep their contents through
both resets. Any other address reads 0 and ignores writes.

Outcomes where requests meet
----------------------------

=================================================  =============================================================
Case                                               Outcome
=================================================  =============================================================
Window access while BUSY                           SLVERR, the write is dropped, the read returns 0
START written while BUSY                           ignored, START_IGNORED is set, OKAY
START and CONTINUOUS written together while idle   both take effect
CONTINUOUS cleared during a block                  the block completes and the sequencer goes idle
CONTINUOUS cleared while ARMED                     the armed capture still runs; only a core reset cancels an armed capture
STATUS write-one-to-clear in the cycle of a set    the set wins, the flag stays 1
Block ends while firmware reads STATUS             the read returns the value before or after, either is valid
Capture error while firmware reads STATUS          the read returns the value before or after, either is valid
Write and read address present in one cycle        the write is served first
Core reset during an accepted access               SLVERR, a read returns 0, a window write may or may not land
Core reset before an access is accepted            the access waits, ready stays low until the core is out of reset
AXI reset during an accepted access                no response; the access is performed if the core had sampled it
Access in the first cycle after either reset ends  accepted once ready is high, and served normally
=================================================  =============================================================

Resets
------

Each reset is asynchronous at its port and reaches its domain through a
two-stage synchronizer: the AXI domain two ``axi_clk`` edges after the port
changes, and the core domain, through one more register, three ``clk``
edges after. A core reset
alone clears CTRL, STATUS, DELAY, EXPONENT and BLOCKS, stops any capture,
processing or output, and drops ``out_valid``. An AXI reset alone returns
the AXI interface to idle and leaves registers and processing untouched.
Neither reset touches the through bus or the memory contents. Each reset
must be held low for at least three rising edges of its own clock, with that
clock running.

In ``test_mode`` the synchronizers are bypassed and the reset ports drive
the flops directly.
