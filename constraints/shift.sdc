# CLOCKS
# clk_scan reaches the clk_core tree through the core root mux, and the clk_ring tree through
# the ring root mux, whose test input is the core root clock. test_mode holds both muxes on their
# test input, so the two trees form one domain here.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.25 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# test_mode is static during a test: 1 selects the test input of both root muxes and passes the reset
# ports straight through the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en at 1, which selects the scan path of every flip-flop and opens every clock
# gate on its SCE pin.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
# The tester drives scan_in and samples scan_out on clk_scan. Each gets a fifth of the 40 ns period
# outside the block, which leaves 32 ns for the route to the first or from the last flip-flop of a
# chain.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -max 8.0 $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -max 8.0 $scan_outputs
set_output_delay {*}$scan_outside -min 0.0 $scan_outputs

# FUNCTIONAL PORTS
# While test_mode is 1 the resets come straight from the tester on clk_scan, and the other
# functional ports move with the chains. They get the same budget as the scan ports.
set functional_inputs [get_ports {rst_core_n rst_ring_n link_word[*] link_valid[*] ring_in_data[*] ring_in_strobe}]
set_input_delay {*}$scan_outside -max 8.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set functional_outputs [get_ports {frame_data[*] frame_strobe ring_out_data[*] ring_out_strobe}]
set_output_delay {*}$scan_outside -max 8.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs
