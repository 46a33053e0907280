source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
file mkdir $REPORTS_DIR
read_libraries
read_db $RESULTS_DIR/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net $POWER_NET -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $GROUND_NET -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer met4 -width $PDN_MET4_WIDTH -pitch $PDN_MET4_PITCH -offset $PDN_MET4_OFFSET
add_pdn_stripe -grid core -layer met5 -width $PDN_MET5_WIDTH -pitch $PDN_MET5_PITCH -offset $PDN_MET5_OFFSET -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# BANK GRID
# The banks' own met4 supply pins take the met5 straps that cross them.
define_pdn_grid -name banks -macro -cells $MACRO_MASTER -voltage_domains CORE \
  -halo [list $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO $PDN_MACRO_HALO] -grid_over_boundary
add_pdn_connect -grid banks -layers {met4 met5}

pdngen -failed_via_report $REPORTS_DIR/pdn_failed_vias.rpt
check_power_grid -net $POWER_NET
check_power_grid -net $GROUND_NET

# RESULTS
write_db $RESULTS_DIR/2_pdn.odb
write_def $RESULTS_DIR/2_pdn.def
