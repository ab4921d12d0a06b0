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
reason = "The core reset is released through the core domain's synchronizer. A second synchronizer, u_xfer_reset, takes it into the ring domain, where it asserts and releases on ring_clk edges and clears the transfer registers of config_sync; the ring node, on the ring reset, reads them on timed paths and reads the busy flag through its own two-stage synchronizer u_ring_node.u_idle_sync. The ring half enters the core reset two or three ring edges after the core half; the core's response registers have no reset, so an answer that the ring half takes in between is the one the core gave, and the core's request synchronizer resets high, so after a reset shorter than a ring cycle the core waits for the ring half to drop the cut request before it takes another."

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snap_*", "u_config_sync.held_*"]
reason = "The apply snapshot and the held transfer stay unchanged from the request's rise until the acknowledge has returned; the core takes them only on its synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.resp_status", "u_config_sync.resp_data"]
reason = "The core's response is written before it raises the acknowledge and held until the next request, through a core reset too, since it has no reset; the ring side takes it on its synchronized acknowledge."

# The supply enters at both ends of every met5 strap, on the west and east die edges, as the
# specification's Power grid section gives. Feeding whole straps would leave met5 carrying no current.
# Points: the grid script's met5 straps, VPWR from y = 38.08 um and VGND from 24.48 um at a 27.2 um pitch.
[power]
sources.VPWR = [
  ["met5", 1.0, 38.08], ["met5", 2824.32, 38.08], ["met5", 1.0, 65.28], ["met5", 2824.32, 65.28],
  ["met5", 1.0, 92.48], ["met5", 2824.32, 92.48], ["met5", 1.0, 119.68], ["met5", 2824.32, 119.68],
  ["met5", 1.0, 146.88], ["met5", 2824.32, 146.88], ["met5", 1.0, 174.08], ["met5", 2824.32, 174.08],
  ["met5", 1.0, 201.28], ["met5", 2824.32, 201.28], ["met5", 1.0, 228.48], ["met5", 2824.32, 228.48],
  ["met5", 1.0, 255.68], ["met5", 2824.32, 255.68], ["met5", 1.0, 282.88], ["met5", 2824.32, 282.88],
  ["met5", 1.0, 310.08], ["met5", 2824.32, 310.08], ["met5", 1.0, 337.28], ["met5", 2824.32, 337.28],
  ["met5", 1.0, 364.48], ["met5", 2824.32, 364.48], ["met5", 1.0, 391.68], ["met5", 2824.32, 391.68],
  ["met5", 1.0, 418.88], ["met5", 2824.32, 418.88], ["met5", 1.0, 446.08], ["met5", 2824.32, 446.08],
  ["met5", 1.0, 473.28], ["met5", 2824.32, 473.28], ["met5", 1.0, 500.48], ["met5", 2824.32, 500.48],
  ["met5", 1.0, 527.68], ["met5", 2824.32, 527.68], ["met5", 1.0, 554.88], ["met5", 2824.32, 554.88],
  ["met5", 1.0, 582.08], ["met5", 2824.32, 582.08], ["met5", 1.0, 609.28], ["met5", 2824.32, 609.28],
  ["met5", 1.0, 636.48], ["met5", 2824.32, 636.48], ["met5", 1.0, 663.68], ["met5", 2824.32, 663.68],
  ["met5", 1.0, 690.88], ["met5", 2824.32, 690.88], ["met5", 1.0, 718.08], ["met5", 2824.32, 718.08],
  ["met5", 1.0, 745.28], ["met5", 2824.32, 745.28], ["met5", 1.0, 772.48], ["met5", 2824.32, 772.48],
  ["met5", 1.0, 799.68], ["met5", 2824.32, 799.68], ["met5", 1.0, 826.88], ["met5", 2824.32, 826.88],
  ["met5", 1.0, 854.08], ["met5", 2824.32, 854.08], ["met5", 1.0, 881.28], ["met5", 2824.32, 881.28],
  ["met5", 1.0, 908.48], ["met5", 2824.32, 908.48], ["met5", 1.0, 935.68], ["met5", 2824.32, 935.68],
  ["met5", 1.0, 962.88], ["met5", 2824.32, 962.88], ["met5", 1.0, 990.08], ["met5", 2824.32, 990.08],
  ["met5", 1.0, 1017.28], ["met5", 2824.32, 1017.28], ["met5", 1.0, 1044.48], ["met5", 2824.32, 1044.48],
  ["met5", 1.0, 1071.68], ["met5", 2824.32, 1071.68], ["met5", 1.0, 1098.88], ["met5", 2824.32, 1098.88],
  ["met5", 1.0, 1126.08], ["met5", 2824.32, 1126.08], ["met5", 1.0, 1153.28], ["met5", 2824.32, 1153.28],
  ["met5", 1.0, 1180.48], ["met5", 2824.32, 1180.48], ["met5", 1.0, 1207.68], ["met5", 2824.32, 1207.68],
  ["met5", 1.0, 1234.88], ["met5", 2824.32, 1234.88], ["met5", 1.0, 1262.08], ["met5", 2824.32, 1262.08],
  ["met5", 1.0, 1289.28], ["met5", 2824.32, 1289.28], ["met5", 1.0, 1316.48], ["met5", 2824.32, 1316.48],
  ["met5", 1.0, 1343.68], ["met5", 2824.32, 1343.68], ["met5", 1.0, 1370.88], ["met5", 2824.32, 1370.88],
  ["met5", 1.0, 1398.08], ["met5", 2824.32, 1398.08], ["met5", 1.0, 1425.28], ["met5", 2824.32, 1425.28],
  ["met5", 1.0, 1452.48], ["met5", 2824.32, 1452.48], ["met5", 1.0, 1479.68], ["met5", 2824.32, 1479.68],
  ["met5", 1.0, 1506.88], ["met5", 2824.32, 1506.88], ["met5", 1.0, 1534.08], ["met5", 2824.32, 1534.08],
  ["met5", 1.0, 1561.28], ["met5", 2824.32, 1561.28], ["met5", 1.0, 1588.48], ["met5", 2824.32, 1588.48],
  ["met5", 1.0, 1615.68], ["met5", 2824.32, 1615.68], ["met5", 1.0, 1642.88], ["met5", 2824.32, 1642.88],
  ["met5", 1.0, 1670.08], ["met5", 2824.32, 1670.08], ["met5", 1.0, 1697.28], ["met5", 2824.32, 1697.28],
  ["met5", 1.0, 1724.48], ["met5", 2824.32, 1724.48], ["met5", 1.0, 1751.68], ["met5", 2824.32, 1751.68],
  ["met5", 1.0, 1778.88], ["met5", 2824.32, 1778.88], ["met5", 1.0, 1806.08], ["met5", 2824.32, 1806.08],
  ["met5", 1.0, 1833.28], ["met5", 2824.32, 1833.28], ["met5", 1.0, 1860.48], ["met5", 2824.32, 1860.48],
  ["met5", 1.0, 1887.68], ["met5", 2824.32, 1887.68], ["met5", 1.0, 1914.88], ["met5", 2824.32, 1914.88],
  ["met5", 1.0, 1942.08], ["met5", 2824.32, 1942.08], ["met5", 1.0, 1969.28], ["met5", 2824.32, 1969.28],
  ["met5", 1.0, 1996.48], ["met5", 2824.32, 1996.48], ["met5", 1.0, 2023.68], ["met5", 2824.32, 2023.68],
  ["met5", 1.0, 2050.88], ["met5", 2824.32, 2050.88], ["met5", 1.0, 2078.08], ["met5", 2824.32, 2078.08],
  ["met5", 1.0, 2105.28], ["met5", 2824.32, 2105.28], ["met5", 1.0, 2132.48], ["met5", 2824.32, 2132.48],
  ["met5", 1.0, 2159.68], ["met5", 2824.32, 2159.68], ["met5", 1.0, 2186.88], ["met5", 2824.32, 2186.88],
  ["met5", 1.0, 2214.08], ["met5", 2824.32, 2214.08], ["met5", 1.0, 2241.28], ["met5", 2824.32, 2241.28],
]
sources.VGND = [
  ["met5", 1.0, 24.48], ["met5", 2824.32, 24.48], ["met5", 1.0, 51.68], ["met5", 2824.32, 51.68],
  ["met5", 1.0, 78.88], ["met5", 2824.32, 78.88], ["met5", 1.0, 106.08], ["met5", 2824.32, 106.08],
  ["met5", 1.0, 133.28], ["met5", 2824.32, 133.28], ["met5", 1.0, 160.48], ["met5", 2824.32, 160.48],
  ["met5", 1.0, 187.68], ["met5", 2824.32, 187.68], ["met5", 1.0, 214.88], ["met5", 2824.32, 214.88],
  ["met5", 1.0, 242.08], ["met5", 2824.32, 242.08], ["met5", 1.0, 269.28], ["met5", 2824.32, 269.28],
  ["met5", 1.0, 296.48], ["met5", 2824.32, 296.48], ["met5", 1.0, 323.68], ["met5", 2824.32, 323.68],
  ["met5", 1.0, 350.88], ["met5", 2824.32, 350.88], ["met5", 1.0, 378.08], ["met5", 2824.32, 378.08],
  ["met5", 1.0, 405.28], ["met5", 2824.32, 405.28], ["met5", 1.0, 432.48], ["met5", 2824.32, 432.48],
  ["met5", 1.0, 459.68], ["met5", 2824.32, 459.68], ["met5", 1.0, 486.88], ["met5", 2824.32, 486.88],
  ["met5", 1.0, 514.08], ["met5", 2824.32, 514.08], ["met5", 1.0, 541.28], ["met5", 2824.32, 541.28],
  ["met5", 1.0, 568.48], ["met5", 2824.32, 568.48], ["met5", 1.0, 595.68], ["met5", 2824.32, 595.68],
  ["met5", 1.0, 622.88], ["met5", 2824.32, 622.88], ["met5", 1.0, 650.08], ["met5", 2824.32, 650.08],
  ["met5", 1.0, 677.28], ["met5", 2824.32, 677.28], ["met5", 1.0, 704.48], ["met5", 2824.32, 704.48],
  ["met5", 1.0, 731.68], ["met5", 2824.32, 731.68], ["met5", 1.0, 758.88], ["met5", 2824.32, 758.88],
  ["met5", 1.0, 786.08], ["met5", 2824.32, 786.08], ["met5", 1.0, 813.28], ["met5", 2824.32, 813.28],
  ["met5", 1.0, 840.48], ["met5", 2824.32, 840.48], ["met5", 1.0, 867.68], ["met5", 2824.32, 867.68],
  ["met5", 1.0, 894.88], ["met5", 2824.32, 894.88], ["met5", 1.0, 922.08], ["met5", 2824.32, 922.08],
  ["met5", 1.0, 949.28], ["met5", 2824.32, 949.28], ["met5", 1.0, 976.48], ["met5", 2824.32, 976.48],
  ["met5", 1.0, 1003.68], ["met5", 2824.32, 1003.68], ["met5", 1.0, 1030.88], ["met5", 2824.32, 1030.88],
  ["met5", 1.0, 1058.08], ["met5", 2824.32, 1058.08], ["met5", 1.0, 1085.28], ["met5", 2824.32, 1085.28],
  ["met5", 1.0, 1112.48], ["met5", 2824.32, 1112.48], ["met5", 1.0, 1139.68], ["met5", 2824.32, 1139.68],
  ["met5", 1.0, 1166.88], ["met5", 2824.32, 1166.88], ["met5", 1.0, 1194.08], ["met5", 2824.32, 1194.08],
  ["met5", 1.0, 1221.28], ["met5", 2824.32, 1221.28], ["met5", 1.0, 1248.48], ["met5", 2824.32, 1248.48],
  ["met5", 1.0, 1275.68], ["met5", 2824.32, 1275.68], ["met5", 1.0, 1302.88], ["met5", 2824.32, 1302.88],
  ["met5", 1.0, 1330.08], ["met5", 2824.32, 1330.08], ["met5", 1.0, 1357.28], ["met5", 2824.32, 1357.28],
  ["met5", 1.0, 1384.48], ["met5", 2824.32, 1384.48], ["met5", 1.0, 1411.68], ["met5", 2824.32, 1411.68],
  ["met5", 1.0, 1438.88], ["met5", 2824.32, 1438.88], ["met5", 1.0, 1466.08], ["met5", 2824.32, 1466.08],
  ["met5", 1.0, 1493.28], ["met5", 2824.32, 1493.28], ["met5", 1.0, 1520.48], ["met5", 2824.32, 1520.48],
  ["met5", 1.0, 1547.68], ["met5", 2824.32, 1547.68], ["met5", 1.0, 1574.88], ["met5", 2824.32, 1574.88],
  ["met5", 1.0, 1602.08], ["met5", 2824.32, 1602.08], ["met5", 1.0, 1629.28], ["met5", 2824.32, 1629.28],
  ["met5", 1.0, 1656.48], ["met5", 2824.32, 1656.48], ["met5", 1.0, 1683.68], ["met5", 2824.32, 1683.68],
  ["met5", 1.0, 1710.88], ["met5", 2824.32, 1710.88], ["met5", 1.0, 1738.08], ["met5", 2824.32, 1738.08],
  ["met5", 1.0, 1765.28], ["met5", 2824.32, 1765.28], ["met5", 1.0, 1792.48], ["met5", 2824.32, 1792.48],
  ["met5", 1.0, 1819.68], ["met5", 2824.32, 1819.68], ["met5", 1.0, 1846.88], ["met5", 2824.32, 1846.88],
  ["met5", 1.0, 1874.08], ["met5", 2824.32, 1874.08], ["met5", 1.0, 1901.28], ["met5", 2824.32, 1901.28],
  ["met5", 1.0, 1928.48], ["met5", 2824.32, 1928.48], ["met5", 1.0, 1955.68], ["met5", 2824.32, 1955.68],
  ["met5", 1.0, 1982.88], ["met5", 2824.32, 1982.88], ["met5", 1.0, 2010.08], ["met5", 2824.32, 2010.08],
  ["met5", 1.0, 2037.28], ["met5", 2824.32, 2037.28], ["met5", 1.0, 2064.48], ["met5", 2824.32, 2064.48],
  ["met5", 1.0, 2091.68], ["met5", 2824.32, 2091.68], ["met5", 1.0, 2118.88], ["met5", 2824.32, 2118.88],
  ["met5", 1.0, 2146.08], ["met5", 2824.32, 2146.08], ["met5", 1.0, 2173.28], ["met5", 2824.32, 2173.28],
  ["met5", 1.0, 2200.48], ["met5", 2824.32, 2200.48], ["met5", 1.0, 2227.68], ["met5", 2824.32, 2227.68],
  ["met5", 1.0, 2254.88], ["met5", 2824.32, 2254.88],
]
