source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
file mkdir $REPORTS_DIR
read_libraries {ss ff}
read_db $RESULTS_DIR/3_place.odb

# CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
add_global_connection -net $POWER_NET -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $GROUND_NET -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
global_connect

# REPAIR
# Each flip-flop's output net now also reaches the next scan input, so the
# loads are repaired again. Run 19 read -1.39 ns here without it, behind an
# sdfxtp_1 at 2.65 ns from clock to output.
read_timing_scenes {ss ff}
set_wire_values
set_dont_use $DONT_USE_CELLS
estimate_parasitics -placement
repair_design -case_ports -max_wire_length $MAX_WIRE_LENGTH
repeat_long_nets scan
estimate_parasitics -placement
repair_timing -setup -setup_margin $PLACE_SETUP_MARGIN
repeat_long_nets scan_repair

# LEGALIZATION
join_fences
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_stage_timing scan

# RESULTS
write_db $RESULTS_DIR/3_scan.odb
write_def $RESULTS_DIR/3_scan.def
file copy -force $RESULTS_DIR/3_scan.def $RESULTS_DIR/place.def
