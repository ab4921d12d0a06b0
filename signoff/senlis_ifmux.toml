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

# Scan ports, a fifth of their chain's clock period; the specification gives them no budget
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.1, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.1, 2.604]
output_ns = [0.0, 2.604]

# Scan shift at 25 MHz: scan ports a fifth of the period, every other port half of it
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.1, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 20.0]
output_ns = [0.0, 20.0]
