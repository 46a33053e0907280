source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
file mkdir $REPORTS_DIR

# CORNERS
# Cell Liberty of each corner. The SRAM has a typical view only, which stands
# in at all three.
set CORNERS [dict create \
  ss_100C_1v60 $PDK_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  tt_025C_1v80 $PDK_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  ff_n40C_1v95 $PDK_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set FINAL_BASE $RESULTS_DIR/$DESIGN_NAME

# TIMING VIEW OF ONE CORNER
# Each corner's Liberty view is written in a session of its own, with only that
# corner's cells loaded, because with several corners loaded the fast view takes
# the slow clock-to-output. The constraints lose their set_driving_cell lines,
# which name the slow library and would be counted into every arc.
set view_corner [setting_from_env VIEW_CORNER ""]
if {$view_corner ne ""} {
  if {![dict exists $CORNERS $view_corner]} {
    error "unknown corner $view_corner"
  }
  set corner $view_corner
  set cell_lib [dict get $CORNERS $corner]
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  read_liberty $cell_lib
  foreach lib $ADDITIONAL_LIBS {
    read_liberty $lib
  }
  read_db $RESULTS_DIR/6_final.odb

  set source [open [dict get $SDC_FILES func]]
  set view_sdc $RESULTS_DIR/view.$corner.sdc
  set target [open $view_sdc w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  set ::clock_tree_built 1
  read_sdc $view_sdc
  read_spef $FINAL_BASE.$corner.spef
  write_timing_model -library_name ${DESIGN_NAME}_$corner $FINAL_BASE.$corner.lib
  exit
}

# TIMING OF ONE CORNER
# The flow's per-corner timing reads the constraints of both modes as they
# stand, driving cells included, as sign-off does, with only that corner's
# cells loaded. The views above drop the driving cells, so their timing is
# not the layout's: run 20's read hold -0.045 ns at tt and -0.037 ns at ff at
# link inputs, where sign-off, with the driving cells, found hold met.
set timing_corner [setting_from_env VIEW_TIMING ""]
if {$timing_corner ne ""} {
  if {![dict exists $CORNERS $timing_corner]} {
    error "unknown corner $timing_corner"
  }
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  read_liberty [dict get $CORNERS $timing_corner]
  foreach lib $ADDITIONAL_LIBS {
    read_liberty $lib
  }
  read_db $RESULTS_DIR/6_final.odb
  set ::clock_tree_built 1
  set spef $FINAL_BASE.$timing_corner.spef
  read_spef -name $timing_corner $spef
  set modes {}
  foreach {mode sdc} $SDC_FILES {
    read_sdc -mode $mode $sdc
    define_scene ${timing_corner}_$mode -mode $mode \
      -liberty [concat [list [dict get $CORNERS $timing_corner]] $ADDITIONAL_LIBS] -spef $timing_corner
    lappend modes $mode
  }
  read_mode_constraints $modes
  read_spef -name $timing_corner $spef
  foreach mode $modes {
    set scene ${timing_corner}_$mode
    puts [format "timing %s at %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $mode $timing_corner \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded \
      > $REPORTS_DIR/final_hold_${mode}_$timing_corner.rpt
  }
  exit
}

read_libraries
read_db $RESULTS_DIR/5_eco.odb

# BARRED CELLS
# and2_0 broke npc.2 beside o21ai cells (runs 17 and 20): synthesis and every
# repair bar it, and none may reach the layout.
set barred 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
    incr barred
  }
}
puts "final: $barred and2_0 cells"
if {$barred} {
  error "$barred and2_0 cells in the layout"
}

# FILL
# Plain fill only: decap cells placed after routing can break spacing to the
# wires already there.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
report_design_area

# LAYOUT AND NETLIST
# The netlist leaves out fill and tap cells, which have no function. Diodes and
# the scan chains stay in.
write_db $RESULTS_DIR/6_final.odb
write_def $FINAL_BASE.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $FINAL_BASE.v
write_abstract_lef -bloat_occupied_layers $FINAL_BASE.lef

# CONSTRAINTS BY MODE
set ::clock_tree_built 1
set modes {}
foreach {mode sdc} $SDC_FILES {
  if {![file exists $sdc]} {
    error "no constraints for mode $mode ($sdc)"
  }
  read_sdc -mode $mode $sdc
  lappend modes $mode
}
set_mode [lindex $modes 0]
set_wire_values

# PARASITICS BY CORNER
# flow/extract.tcl writes each corner's SPEF from 5_eco.def before this
# session. Fill adds no signal metal, so that extraction is the final one.
dict for {corner cell_lib} $CORNERS {
  set spef $FINAL_BASE.$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $RESULTS_DIR/5_eco.def]} {
    error "$spef is missing or older than 5_eco.def"
  }
}

# TIMING AT SS
read_spef -name ss $FINAL_BASE.ss_100C_1v60.spef
foreach mode $modes {
  define_scene ss_$mode -mode $mode -liberty [concat $LIB_FILES $ADDITIONAL_LIBS] -spef ss
}
read_mode_constraints $modes
foreach mode $modes {
  write_sdc -mode $mode $FINAL_BASE.$mode.sdc
}
read_spef -name ss $FINAL_BASE.ss_100C_1v60.spef

# SLOW REPAIR BUFFERS
# The last ECO round has no later round to lay them again, so a repair
# buffer over the bound stops the flow here.
set slow [slow_repair_buffers $ECO_BUFFER_BOUND]
foreach item [lrange $slow 0 9] {
  lassign $item inst delay
  puts [format "final: slow repair buffer %s (%s) %.3f ns" [$inst getName] [[$inst getMaster] getName] $delay]
}
puts "final: [llength $slow] repair buffers over $ECO_BUFFER_BOUND ns"
set slowest [lindex [slow_repair_buffers 0.0] 0]
if {[llength $slowest]} {
  puts [format "final: worst repair buffer %s (%s) %.3f ns at ss" [[lindex $slowest 0] getName] \
    [[[lindex $slowest 0] getMaster] getName] [lindex $slowest 1]]
} else {
  puts "final: no repair buffer"
}
if {[llength $slow]} {
  error "[llength $slow] repair buffers are slower than $ECO_BUFFER_BOUND ns at ss"
}

foreach mode $modes {
  set scene ss_$mode
  puts [format "timing %s at ss, extracted: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $mode \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format full_clock_expanded > $REPORTS_DIR/final_timing_$mode.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format full_clock_expanded > $REPORTS_DIR/final_hold_$mode.rpt
}
