include = "signoff/aligner.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/results/sky130hd/aligner/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/aligner/base/6_final.odb"
gds = "build/flow/results/sky130hd/aligner/base/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
