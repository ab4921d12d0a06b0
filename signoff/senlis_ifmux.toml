include = "signoff/senlis_ifmux.limits.toml"
design = "design.json"

[vars]
variant = "base"
final = "6_final"

[files]
synth = "build/flow/results/sky130hd/senlis_ifmux/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/senlis_ifmux/$variant/$final.odb"
gds = "build/flow/results/sky130hd/senlis_ifmux/$variant/6_final.gds"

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

# Carrier tag at two carriers
[[allow]]
what = "constant_output"
names = ["dl_m_axis_tdest[1]"]
reason = "With CARRIERS = 2 the tag's upper bit is always 0; the port keeps the two bits that the interface gives for up to four carriers."

# Scan chains, stitched in the flow between the ports that the RTL declares
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the flip-flops for scan flip-flops, stitches the chains after global placement and joins the test enable of the register-level clock gates that synthesis adds to test_mode; the RTL ties scan_out low. Both test inputs are 0 in func."

# SRAM address and mask pins carry a 40 ps slew limit in the kit's Liberty
[[timing.macro_pin]]
name = ["u_*/macro/addr0", "u_*/macro/addr1", "u_*/macro/wmask0"]
reason = "The SRAMs' Liberty limits address and mask slew to 40 ps, which no standard cell meets over a channel's wire; these pins are held to the SDC's 0.5 ns instead, as the macro's timing tables reach."

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.core_ack"]
reason = "Four-phase request and acknowledge of the ring-to-core transfer, each through a two-stage synchronizer."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
reason = "The ring reset is asserted asynchronously and released through the ring domain's reset synchronizer."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
reason = "The core reset is released through the core domain's synchronizer, and through a second one into the ring domain, where it clears the transfer registers of config_sync. The ring node is on the ring reset and reads the transfer's busy flag, which that clear can drop at any moment of ring_clk, through its own two-stage synchronizer u_ring_node.u_idle_sync."

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snap_*", "u_config_sync.held_*"]
reason = "The apply snapshot and the held transfer stay unchanged from the request's rise until the acknowledge has returned; the core takes them only on its synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.resp_status", "u_config_sync.resp_data"]
reason = "The core's response is written before it raises the acknowledge and held until the request falls; the ring side takes it on its synchronized acknowledge."
