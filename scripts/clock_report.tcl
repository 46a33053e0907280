set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir clock_tree.tcl]
set layout_def [file normalize [setting_from_env CLOCK_DEF $RESULTS_DIR/4_cts.def]]
set constraints [file normalize [setting_from_env CLOCK_SDC $FLOW_ROOT/constraints/func.sdc]]
set parasitics [setting_from_env CLOCK_SPEF ""]
set corner [setting_from_env CORNER ss_100C_1v60]

# LIMITS
set max_gate_spread 0.2
set max_insertion 4.5
set max_skew 0.6

set failures 0
proc verdict {name ok detail} {
  global failures corner
  if {$ok} {
    puts "PASS $name $corner: $detail"
  } else {
    puts "FAIL $name $corner: $detail"
    incr failures
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Late arrival of the rising clock edge, which every sink of clk_core uses.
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

proc run_report {} {
  global layout_def constraints parasitics corner PDK_DIR VIEWS_DIR MACRO_MASTER DESIGN_NAME
  global GATE_TAPS max_gate_spread max_insertion max_skew

  # DESIGN AND CORNER
  set cell_lib $PDK_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach file [list $cell_lib $constraints] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  read_design $layout_def $DESIGN_NAME
  read_liberty $cell_lib
  read_liberty $VIEWS_DIR/$MACRO_MASTER.lib
  set ::clock_tree_built 1
  read_sdc $constraints
  set_wire_values
  if {$parasitics ne ""} {
    read_spef $parasitics
    set wires "extracted"
  } else {
    estimate_parasitics -placement
    set wires "estimated from placement"
  }

  set walk [clock_walk clk_core]
  set buffers 0
  foreach inst [dict get $walk passed] {
    if {![string match *mux2* [[$inst getMaster] getName]]} {
      incr buffers
    }
  }
  # A layout without a tree has one net with every sink, whose figures mean
  # nothing, so at least one tree cell a hundred sinks is wanted.
  set sink_count [llength [dict get $walk sinks]]
  puts "clk_core at $corner, [file tail $layout_def], wires $wires, late rising arrivals"
  verdict tree [expr {$sink_count > 0 && $buffers >= $sink_count / 100}] \
    "$buffers buffers and inverters below the root mux for $sink_count sinks"
  foreach item [lrange [dict get $walk unexpected] 0 9] {
    puts "  clock reaches [plain $item]"
  }
  verdict walk [expr {[llength [dict get $walk unexpected]] == 0}] \
    "[llength [dict get $walk unexpected]] pins on the tree that are neither sinks nor tree cells"

  # POLARITY
  # The trunk inverts in pairs. A sink, a gate clone or a root mux's test
  # input behind an odd count would take the falling edge. The shift clock
  # reaches the core trunk at the root mux's test input, and the ring clock
  # has a tree of its own. Each inverted gate clone and test input is named,
  # then the inverted sinks that no inverted gate explains.
  set inverted [dict create gates {} tests {} sinks {} below {}]
  foreach port {clk_core clk_scan clk_ring} {
    set port_walk [expr {$port eq "clk_core" ? $walk : [clock_walk $port]}]
    dict for {kind pins} [clock_inverted $port_walk] {
      dict lappend inverted $kind {*}$pins
    }
  }
  set named [concat [dict get $inverted gates] [dict get $inverted tests] [dict get $inverted sinks]]
  foreach pin [lrange $named 0 9] {
    puts "  inverted clock at [plain $pin]"
  }
  if {[llength $named] > 10} {
    puts "  and [expr {[llength $named] - 10}] more inverted pins"
  }
  set below [llength [dict get $inverted below]]
  set inverted_sinks [expr {[llength [dict get $inverted sinks]] + $below}]
  set inverted_gates [llength [dict get $inverted gates]]
  set inverted_tests [llength [dict get $inverted tests]]
  verdict polarity [expr {$inverted_sinks + $inverted_gates + $inverted_tests == 0}] \
    "$inverted_sinks sinks, $inverted_gates gate clones and $inverted_tests test inputs behind an odd number\
     of inverters, $below of the sinks below an inverted gate clone"

  # REGIONAL GATES
  # Every regional gate stands as clones among its sinks, each named after
  # the gate, and every clone's clock input counts.
  set block [ord::get_db_block]
  set gate_names {}
  foreach gate [dict get $walk gates] {
    lappend gate_names [lindex $gate 0]
  }
  puts [format "  %-16s %-36s %9s %9s %11s %10s" region instance "x um" "y um" "arrival ns" "to mean ps"]
  set gate_rows {}
  foreach {region fraction} $GATE_TAPS {
    set found [lsearch -all -inline -regexp $gate_names "(^|\[./\])[string map {. \\.} $region](\[./\]|\$)"]
    if {![llength $found]} {
      error "no clock gate $region on clk_core"
    }
    foreach name [lsort -dictionary $found] {
      lassign [[$block findInst $name] getLocation] x y
      lappend gate_rows [list $region $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [arrival $name/CLK]]
    }
  }
  set arrivals [lmap row $gate_rows {lindex $row 4}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach row $gate_rows {
    lassign $row region name x y value
    puts [format "  %-16s %-36s %9.1f %9.1f %11.3f %+10.0f" [regsub {^u_gate_} $region {}] [plain $name] $x $y $value \
      [expr {1000.0 * ($value - $mean)}]]
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]

  # SINKS
  set kinds {flop flip-flops latch "lock-up latches" macro "SRAM clock pins"}
  set all {}
  puts [format "  %-16s %6s %11s %11s" sinks count "earliest ns" "latest ns"]
  foreach {kind label} $kinds {
    set values {}
    foreach sink [dict get $walk sinks] {
      lassign $sink pin role
      if {$role eq $kind} {
        set value [arrival $pin]
        lappend values $value
        lappend all [list $value $pin]
      }
    }
    if {[llength $values]} {
      puts [format "  %-16s %6d %11.3f %11.3f" $label [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    } else {
      puts [format "  %-16s %6d %11s %11s" $label 0 - -]
    }
  }
  if {![llength $all]} {
    error "no sink on the clk_core tree"
  }
  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] earliest earliest_pin
  lassign [lindex $all end] latest latest_pin

  # VERDICT
  verdict gate_spread [expr {$spread <= $max_gate_spread}] \
    [format "%.3f ns over %d regional gate clones, at most %.1f ns" $spread [llength $gate_rows] $max_gate_spread]
  verdict insertion [expr {$latest <= $max_insertion}] \
    [format "%.3f ns at %s, at most %.1f ns" $latest [plain $latest_pin] $max_insertion]
  verdict skew [expr {$latest - $earliest <= $max_skew}] \
    [format "%.3f ns from %s to %s, at most %.1f ns" [expr {$latest - $earliest}] \
      [plain $earliest_pin] [plain $latest_pin] $max_skew]
}

if {[catch {run_report} message]} {
  puts "FAIL clock report $corner: $message"
  exit 1
}
exit [expr {$failures ? 1 : 0}]
