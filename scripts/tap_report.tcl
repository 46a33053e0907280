set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir clock_tree.tcl]
set corner [setting_from_env CORNER ss_100C_1v60]
set layout_def [file normalize [setting_from_env TAP_DEF $RESULTS_DIR/$DESIGN_NAME.def]]
set parasitics [file normalize [setting_from_env TAP_SPEF $RESULTS_DIR/$DESIGN_NAME.$corner.spef]]
set constraints [file normalize [setting_from_env TAP_SDC $FLOW_ROOT/constraints/func.sdc]]
set table [file normalize [setting_from_env TAP_TABLE $FLOW_ROOT/build/handoff/trunk_taps/$corner.txt]]

# LIMITS
set max_gate_spread 0.2

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Late arrival of the rising clock edge at a gate's clock pin.
proc arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no timing pin [plain $pin_name]"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || $value < 0.0 || $value > 100.0} {
    error "no clock arrival at [plain $pin_name] ($value)"
  }
  return $value
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc run_report {} {
  global corner layout_def parasitics constraints table PDK_DIR VIEWS_DIR MACRO_MASTER DESIGN_NAME
  global GATE_TAPS max_gate_spread

  # DESIGN AND CORNER
  set cell_lib $PDK_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set macro_lib $VIEWS_DIR/$MACRO_MASTER.lib
  foreach file [list $layout_def $parasitics $constraints $cell_lib $macro_lib] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  read_design $layout_def $DESIGN_NAME
  read_liberty $cell_lib
  read_liberty $macro_lib
  set ::clock_tree_built 1
  read_sdc $constraints
  set_wire_values
  read_spef $parasitics

  # GATES
  # Every gate stands as clones among its sinks. A clone's tap is named by
  # the spur buffer that drives its clock pin.
  set block [ord::get_db_block]
  set rows {}
  set regional {}
  set walk [clock_walk clk_core]
  set gate_names [lmap item [dict get $walk gates] {lindex $item 0}]
  foreach {region fraction} $GATE_TAPS {
    set found [lsearch -all -inline -regexp $gate_names "(^|\[./\])[string map {. \\.} $region](\[./\]|\$)"]
    if {![llength $found]} {
      error "no clock gate $region on clk_core"
    }
    lappend regional {*}$found
  }
  foreach item [lsort -index 0 [dict get $walk gates]] {
    lassign $item name above
    if {[llength $above]} {
      continue
    }
    set gate [$block findInst $name]
    set net [[$gate findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "$name has no clock net"
    }
    lappend rows [list [expr {$name in $regional ? "regional" : "local"}] $gate $net]
  }

  # ARRIVALS
  set entries {}
  foreach row $rows {
    lassign $row kind gate net
    set tap -
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^spur_([a-z0-9]+)_[0-9]+$} [[$iterm getInst] getName] -> tap_name]} {
        set tap $tap_name
      }
    }
    lassign [$gate getLocation] x y
    lappend entries [list $tap $kind [$gate getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [$net getName] [arrival [$gate getName]/CLK]]
  }
  set regional_arrivals [lmap entry $entries {expr {[lindex $entry 1] eq "regional" ? [lindex $entry 6] : [continue]}}]
  set all_arrivals [lmap entry $entries {lindex $entry 6}]
  set mean [expr {[tcl::mathop::+ {*}$regional_arrivals] / [llength $regional_arrivals]}]
  set regional_spread [spread $regional_arrivals]
  set all_spread [spread $all_arrivals]

  # TABLE
  set lines {}
  lappend lines "clk_core trunk taps at $corner, [file tail $layout_def] with [file tail $parasitics], late rising arrivals"
  lappend lines ""
  lappend lines [format "%-7s %-8s %-44s %9s %8s %-18s %10s %11s" tap kind instance "x um" "y um" "clock net" "arrival ns" "to mean ps"]
  foreach entry $entries {
    lassign $entry tap kind name x y net value
    lappend lines [format "%-7s %-8s %-44s %9.2f %8.2f %-18s %10.3f %+11.0f" $tap $kind [plain $name] $x $y \
      [plain $net] $value [expr {1000.0 * ($value - $mean)}]]
  }
  lappend lines ""
  lappend lines [format "regional gate clones: %d, mean %.3f ns, spread %.3f ns" [llength $regional_arrivals] $mean $regional_spread]
  lappend lines [format "all gates on the trunk: %d, from %.3f to %.3f ns, spread %.3f ns" [llength $all_arrivals] \
    [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals] $all_spread]
  file mkdir [file dirname $table]
  set handle [open $table w]
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    puts "  $line"
  }

  # POLARITY
  # An arrival in the table is the rising edge's only where the gate's clock
  # pin has the port's polarity. The shift clock enters the trunk at the root
  # mux's test input, so the test inputs on the walks from clk_core and
  # clk_scan count too. The sinks are the clock report's.
  set inverted [clock_inverted $walk]
  set inverted_gates {}
  foreach row $rows {
    set pin [[lindex $row 1] getName]/CLK
    if {$pin in [dict get $inverted gates]} {
      lappend inverted_gates $pin
    }
  }
  set inverted_tests [concat [dict get $inverted tests] [dict get [clock_inverted [clock_walk clk_scan]] tests]]
  foreach pin [lrange [concat $inverted_gates $inverted_tests] 0 9] {
    puts "  inverted clock at [plain $pin]"
  }

  # VERDICT
  set polarity_ok [expr {[llength $inverted_gates] + [llength $inverted_tests] == 0}]
  puts [format "%s polarity %s: %d gate clones and %d test inputs behind an odd number of inverters" \
    [expr {$polarity_ok ? "PASS" : "FAIL"}] $corner [llength $inverted_gates] [llength $inverted_tests]]
  set spread_ok [expr {$regional_spread <= $max_gate_spread}]
  puts [format "%s gate_spread %s: %.3f ns over %d regional gate clones, at most %.1f ns" [expr {$spread_ok ? "PASS" : "FAIL"}] \
    $corner $regional_spread [llength $regional_arrivals] $max_gate_spread]
  return [expr {$polarity_ok && $spread_ok}]
}

if {[catch {run_report} ok]} {
  puts "FAIL tap report $corner: $ok"
  exit 1
}
exit [expr {$ok ? 0 : 1}]
