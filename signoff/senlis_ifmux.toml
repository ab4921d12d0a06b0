include = "signoff/senlis_ifmux.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/senlis_ifmux/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/senlis_ifmux/base/6_final.odb"
gds = "build/flow/results/sky130hd/senlis_ifmux/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/senlis_ifmux.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/senlis_ifmux.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
