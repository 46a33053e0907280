# DESIGN
set DESIGN_NAME cordelia_tcc
set PLATFORM sky130hd
set FLOW_ROOT [file normalize [file join [file dirname [info script]] ..]]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set NUM_CORES [setting_from_env NUM_CORES 8]
set NETLIST [file normalize [setting_from_env NETLIST $FLOW_ROOT/build/synth/$DESIGN_NAME.v]]
set RESULTS_DIR [file normalize [setting_from_env RESULTS_DIR $FLOW_ROOT/build/pnr]]
set REPORTS_DIR $RESULTS_DIR/reports

# LIBRARIES
set PDK_DIR $::env(PDK_ROOT)/sky130A/libs.ref
set TECH_LEF $PDK_DIR/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set SC_LEF $PDK_DIR/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set MACRO_MASTER sky130_sram_1kbyte_1rw1r_32x256_8
# The SRAM views are the run-time copies that synthesis and sign-off use: the
# LEF with antenna gate areas, the typical Liberty without the 0.04 ns pin limit,
# which also stands in at the slow corner.
set VIEWS_DIR [file normalize [setting_from_env VIEWS_DIR $FLOW_ROOT/build/views]]
set ADDITIONAL_LEFS [list $VIEWS_DIR/$MACRO_MASTER.lef]
set LIB_FILES [list $PDK_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
set ADDITIONAL_LIBS [list $VIEWS_DIR/$MACRO_MASTER.lib]
set DONT_USE_CELLS {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__df* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlclkp_*
}

# FLOORPLAN
set DIE_AREA {0 0 4970 1262}
set CORE_AREA {10.12 10.88 4959.72 1251.2}
set PLACE_SITE unithd
set CORE_UTILIZATION 54
set CORE_UTILIZATION_TOLERANCE 2
set GROUP_BAND_HEIGHT 100
set MACRO_WIDTH 479.78
set MACRO_HEIGHT 397.5
set MACRO_SPACING 60
set MACRO_WING_BANKS 6
# Each SRAM top edge is pulled down to 0.8 um above a 6.9 um grid line,
# because SRAM tops at other offsets from that grid have overflowed the global
# router on this kit.
set MACRO_TOP_GRID 6.9
set MACRO_TOP_OFFSET 0.8
set MACRO_HALO_X $MACRO_SPACING
set MACRO_HALO_Y 4
set ROW_MIN_WIDTH 14
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE 14

# PINS
set IO_PLACER_H met3
set IO_PLACER_V met2
set SOUTH_MIDDLE_PINS {clk_core clk_scan test_mode scan_en scan_in* scan_out* rst_core_n}
set SOUTH_MIDDLE_WIDTH 240
set NORTH_PINS {frame_data* frame_strobe}
set WEST_PINS {clk_ring rst_ring_n ring_*}
set LINKS_PER_GROUP 6
set LINK_GROUPS 4

# POWER GRID
set POWER_NET VDD
set GROUND_NET VSS
set PDN_RAIL_WIDTH 0.48
set PDN_MET4_WIDTH 1.6
set PDN_MET4_PITCH 55.2
set PDN_MET4_OFFSET 27.6
set PDN_MET5_WIDTH 1.6
set PDN_MET5_PITCH 27.6
set PDN_MET5_OFFSET 13.8
set PDN_MACRO_HALO 2

# SCAN
set SCAN_ENABLE_PORT scan_en

# PLACEMENT
set PLACE_DENSITY 0.55
set GPL_ROUTABILITY_DRIVEN 1
set PLACE_SEED 1
set GATE_TAPS {
  u_gate_fe0      0.125
  u_gate_fe1      0.375
  u_gate_fe2      0.625
  u_gate_fe3      0.875
  u_gate_cmp      0.5
  u_gate_bwr_west 0.25
  u_gate_bwr_east 0.75
}
set DENSITY_BIN 50

# ROUTING
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set MIN_CLK_ROUTING_LAYER met3
set ROUTING_LAYER_ADJUSTMENTS {met1 0.3 met2 0.25 met3 0.1 met4 0.1}

# TIMING
set SDC_FILES [list \
  func  [setting_from_env FUNC_SDC $FLOW_ROOT/constraints/func.sdc] \
  shift [setting_from_env SHIFT_SDC $FLOW_ROOT/constraints/shift.sdc]]
set SET_RC_TCL [setting_from_env SET_RC_TCL [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/$PLATFORM/setRC.tcl]

# SHARED GEOMETRY
# Bank n sits in wing n / 6 (west, east); within a wing, banks 0 to 2 fill the
# lower row and 3 to 5 the upper row, west to east.
proc bank_place {index} {
  global CORE_AREA MACRO_WIDTH MACRO_HEIGHT MACRO_SPACING MACRO_WING_BANKS GROUP_BAND_HEIGHT
  global MACRO_TOP_GRID MACRO_TOP_OFFSET
  lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
  set width $MACRO_WIDTH
  set height $MACRO_HEIGHT
  set core_height [expr {$core_y1 - $core_y0}]
  set channel [expr {($core_height - $GROUP_BAND_HEIGHT - 2 * $height) / 3.0}]
  set wing [expr {$index / $MACRO_WING_BANKS}]
  set slot [expr {$index % $MACRO_WING_BANKS}]
  set row [expr {$slot / 3}]
  set column [expr {$slot % 3}]
  set wing_width [expr {3 * $width + 4 * $MACRO_SPACING}]
  if {$wing == 0} {
    set x [expr {$core_x0 + $MACRO_SPACING + $column * ($width + $MACRO_SPACING)}]
  } else {
    set x [expr {$core_x1 - $wing_width + $MACRO_SPACING + $column * ($width + $MACRO_SPACING)}]
  }
  set y [expr {$core_y0 + $GROUP_BAND_HEIGHT + $channel + $row * ($height + $channel)}]
  set top [expr {$y + $height}]
  set grid_top [expr {floor(($top - $MACRO_TOP_OFFSET) / $MACRO_TOP_GRID) * $MACRO_TOP_GRID + $MACRO_TOP_OFFSET}]
  set y [expr {round(($grid_top - $height) * 200) / 200.0}]
  set x [expr {round($x * 200) / 200.0}]
  set orient [expr {$row == 0 ? "R0" : "MX"}]
  return [list $x $y $orient]
}

proc bank_index {name} {
  if {[regexp {u_bank_([0-9]+)([^0-9]|$)} $name -> index]} {
    return $index
  }
  return -1
}

proc read_libraries {} {
  global TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES ADDITIONAL_LIBS
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  foreach lib [concat $LIB_FILES $ADDITIONAL_LIBS] {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  global SET_RC_TCL
  source $SET_RC_TCL
}
