set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir clock_tree.tcl]
set design_file [file normalize [setting_from_env GATED_INPUT $FLOW_ROOT/build/synth/$DESIGN_NAME.v]]
set least_share 85.0

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc run_check {} {
  global design_file least_share DESIGN_NAME
  read_design $design_file $DESIGN_NAME
  set walk [clock_walk clk_core]

  # FLIP-FLOPS BY GATE
  set total 0
  set gated 0
  set by_gate [dict create]
  set free_by_unit [dict create]
  foreach sink [dict get $walk sinks] {
    lassign $sink pin role above
    if {$role ne "flop"} {
      continue
    }
    incr total
    if {[llength $above]} {
      incr gated
      dict incr by_gate [lindex $above end]
    } else {
      set name [plain [file dirname $pin]]
      set unit [expr {[string first . $name] < 0 ? "(top level)" : [lindex [split $name .] 0]}]
      dict incr free_by_unit $unit
    }
  }

  puts "clk_core flip-flops in [file tail $design_file]"
  puts [format "  %-36s %8s" "clock gate" "flops"]
  foreach gate [lsort [dict keys $by_gate]] {
    puts [format "  %-36s %8d" [plain $gate] [dict get $by_gate $gate]]
  }
  foreach gate [dict get $walk gates] {
    if {![dict exists $by_gate [lindex $gate 0]]} {
      puts [format "  %-36s %8d" [plain [lindex $gate 0]] 0]
    }
  }
  puts [format "  %-36s %8s" "ungated, by unit" "flops"]
  foreach unit [lsort [dict keys $free_by_unit]] {
    puts [format "  %-36s %8d" $unit [dict get $free_by_unit $unit]]
  }

  # VERDICT
  set unexpected [dict get $walk unexpected]
  foreach item [lrange $unexpected 0 9] {
    puts "  clock reaches [plain $item]"
  }
  if {[llength $unexpected]} {
    puts "FAIL gated_share: the clock reaches [llength $unexpected] pins that are neither sinks nor tree cells"
    return 1
  }
  if {$total == 0} {
    puts "FAIL gated_share: no flip-flop on the clk_core tree"
    return 1
  }
  set share [expr {100.0 * $gated / $total}]
  set line [format "gated_share: %d of %d clk_core flip-flops behind a clock gate, %.1f%%, at least %.0f%%" \
    $gated $total $share $least_share]
  if {$share >= $least_share} {
    puts "PASS $line"
    return 0
  }
  puts "FAIL $line"
  return 1
}

if {[catch {run_check} status]} {
  puts "FAIL gated_share: $status"
  exit 1
}
exit $status
