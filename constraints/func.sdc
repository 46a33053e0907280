# CLOCKS
create_clock -name clk_core -period 8.3167 [get_ports clk_core]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_ring}]

# The root muxes pass clk_core and clk_ring under the case analysis below, so the clocks need no
# generated copy at their outputs.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# Functional operation holds test_mode at 0, which selects clk_core and clk_ring at the root muxes
# and the synchronized resets at the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 outside test, so the scan path is off and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The ring root mux takes the core root clock at its test input. Case analysis does not stop a
# clock through a mux data input, so clk_core would also reach the ring flip-flops; the arc is cut.
set_disable_timing -from A1 -to X [get_cells u_clk_mux_ring.u_cell]

# PORT ELECTRICALS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.010 [all_inputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so it is derated by 10% instead of 5%.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SLEW LIMIT
# No cell meets the 0.04 ns limit of the SRAM address and mask pins, whose timing tables are flat.
# Those pins, like every other net, are held to a design limit of 0.75 ns, a tenth of the clk_core
# period, in place of the library's 1.5 ns.
set_max_transition 0.75 [current_design]

# LINKS AND FRAME
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set link_inputs [get_ports {link_word[*] link_valid[*]}]
set_input_delay {*}$core_outside -max 3.3 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set frame_outputs [get_ports {frame_data[*] frame_strobe}]
set_output_delay {*}$core_outside -max 3.7 $frame_outputs
set_output_delay {*}$core_outside -min 0.0 $frame_outputs

# RING
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_strobe}]
set_input_delay {*}$ring_outside -max 45.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out_data[*] ring_out_strobe}]
set_output_delay {*}$ring_outside -max 45.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# CLOCK CROSSING
# clk_core and clk_ring are asynchronous. The only paths between them are the ring bridge (toggles
# into three-flop synchronizers, and address, data and access type held while a toggle is in
# flight) and each reset synchronized into the other domain. Every such path is bounded to one
# clk_core period, so all bits of a transfer settle within one sampling cycle and the held fields
# are stable long before the toggle leaves its synchronizer. Hold has no meaning across the
# crossing, so it is cut on the same paths.
set crossing_bound [get_property [get_clocks clk_core] period]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# RESETS
# rst_core_n and rst_ring_n are asynchronous. They reach only the flip-flops of the reset
# synchronizers, whose second stage resolves a release that misses recovery. The bound keeps the
# assertion within one clk_core period of the pin, and hold is cut for the same reason.
set reset_inputs [get_ports {rst_core_n rst_ring_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# SCAN PORTS
# In this mode scan_in reaches only the scan data pins of the first flip-flop
# of each chain, and scan_out is not sampled, but each chain's last flip-flop
# still drives it. Both keep a budget of 1 ns outside the block, our own
# choice, so they stay timed without an exception. Chains 0 to 14 hold clk_core
# flip-flops. Chain 15 holds the clk_ring flip-flops, so its ports count from
# clk_ring, and no ring register reaches a port timed on clk_core.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 1.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 1.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set ring_scan_input [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -max 1.0 $ring_scan_input
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_input
set ring_scan_output [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -max 1.0 $ring_scan_output
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_output
