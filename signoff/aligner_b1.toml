include = "signoff/aligner.limits.toml"
design = "eco/b1_design.json"
related_clocks = [["clk", "axi_clk"]]

# Stepping B1 is the ECO of eco/b1_eco.tcl on A0's routed database, in the
# flow variant b1 of build/eco-work. Its reference netlist is the synthesis
# of the patched RTL. A0's database is the flow variant a0 (-D a0=NAME):
# base, or reset for the core reset's ECO on run A18 (make a0-reset).
[vars]
a0 = "base"

[files]
synth = "build/eco-work/results/sky130hd/aligner/b1/1_2_yosys.v"
odb = "build/eco-work/results/sky130hd/aligner/b1/6_final.odb"
gds = "build/eco-work/results/sky130hd/aligner/b1/6_final.gds"

# FROZEN

# Metal only: every A0 cell stays in its place, spares and fill cells
# included, the clock tree keeps its cells and sinks (the flag's flop is a
# spare already on a leaf), and ports, pins and outline stay. Signal wires
# change on met1 to met4 only, so li1 and the met5 grid are held too.
[frozen]
start = "build/flow/results/sky130hd/aligner/$a0/6_final.odb"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["li1", "via4", "met5"]
reason = "the respin reconnects placed spares and reroutes their nets on met1 to met4"

# MACROS

# The flow's run-time copies of the LEFs carry antenna gate area on the inputs.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# TIMING

[[timing.macro_pin]]
name = ["*/macro/addr0*", "*/macro/addr1*", "*/macro/wmask0*"]
reason = "the macros' Liberty sets 0.04 ns on address and mask pins, which no sky130hd cell meets at ss; the SDC's 0.75 ns limit holds them instead"

# PORTS

# The plan budgets the scan ports in the shift mode only (16 ns). In the
# function mode scan_en is held at 0 and the ports keep the SDC's half-period
# budgets against their chain's clock: 6 ns on clk, 12 ns on axi_clk for
# chain 8, which this entry's 6 ns bounds from below.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.0]

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only (interface, Ports), so bit 0 of each response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "addresses are byte addresses whose bits 1:0 are ignored (interface, AXI4-Lite)"

# CROSSINGS

# As for A0: one entry per reset port in the function mode. Shift mode only
# shifts the chains and is not searched for crossings.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "core reset port, asynchronous to clk, sampled by the two-stage core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
modes = ["func"]
reason = "AXI reset port, asynchronous to axi_clk, sampled by the two-stage AXI reset synchronizer"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after placement"
