include = "signoff/cordelia_tcc.limits.toml"
design = "design.json"

[vars]
layout = "build/pnr"
views = "build/views"
sram = "sky130_sram_1kbyte_1rw1r_32x256_8"
sram_lib = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib"

# The layout folder also holds the flow's netlist (cordelia_tcc.v), its SDC by mode
# (cordelia_tcc.func.sdc, cordelia_tcc.shift.sdc) and its SPEF by corner (cordelia_tcc.CORNER.spef),
# which the equivalence check and our own timing runs read.
[files]
synth = "build/synth/cordelia_tcc.v"
def = "$layout/cordelia_tcc.def"
gds = "$layout/cordelia_tcc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# Sign-off times the SRAM by the kit's own Liberty, the typical one at every corner since the kit
# ships no other, with its 0.04 ns slew limit on the address and mask pins. The flow reads a
# run-time copy without that limit. The LEF is the run-time copy with ANTENNAGATEAREA 0.06 on every
# input pin, which is stricter than the kit's LEF, which has no antenna data.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$views/$sram.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/$sram.gds"
lib = { slow = "$sram_lib", typical = "$sram_lib", fast = "$sram_lib" }

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty sets 0.04 ns on its address and mask pins, which no cell meets; the constraints hold them, with every other net, to 0.75 ns"

# SHIFT PORT BUDGETS
# In shift the functional ports move with the chains and are timed against clk_scan, as the scan
# ports are, with a fifth of its period outside the block.
[[timing.port]]
name = ["rst_*", "link_*", "ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["frame_*", "ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# SCAN PORT BUDGETS
# Our own choice: in func the chains' ends get 1 ns outside the block, and in
# shift a fifth of the clk_scan period, as the functional ports do.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one gated clock tree to another, added by the scan stage"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "outside pins, released through the reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_toggle", "u_bridge.acknowledge_toggle"]
stages = 3
reason = "request and acknowledge toggles of the ring bridge, each into a three-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ring_alive", "u_bridge.core_alive"]
reason = "the reset state of each bridge half, synchronized in two stages into the other domain, where it resets only the bridge half"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_addr", "u_bridge.held_write_data"]
reason = "access type, address and write data, held while the request toggle is in flight and used in clk_core only after the toggle leaves its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_read_data", "u_bridge.held_bad_addr"]
reason = "read data and status, held while the acknowledge toggle is in flight and used in clk_ring only after the toggle leaves its synchronizer"

# POWER
[power]
workload = "test=workload"
