set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir clock_tree.tcl]
set corner [setting_from_env CORNER ss_100C_1v60]
set layout_def [file normalize [setting_from_env SPUR_DEF $RESULTS_DIR/$DESIGN_NAME.def]]
set parasitics [file normalize [setting_from_env SPUR_SPEF $RESULTS_DIR/$DESIGN_NAME.$corner.spef]]
set constraints [file normalize [setting_from_env SPUR_SDC $FLOW_ROOT/constraints/func.sdc]]
set table [setting_from_env SPUR_TABLE ""]
set floor_band [setting_from_env SPUR_FLOOR_BAND 0.19]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 100.0} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

# Pin and wire capacitance of a net, in pF, as the timer sees them with the
# parasitics read.
proc net_load {net_name} {
  sta::redirect_string_begin
  set failed [catch {report_net -digits 5 $net_name} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error "report_net $net_name: $message"
  }
  foreach {label key} {"Pin capacitance" pin "Wire capacitance" wire} {
    # A range of rise and fall loads reads as low-high.
    if {![regexp "$label: *(\[0-9.eE+\]+)(-(\[0-9.eE+\]+))?" $text match low range high]} {
      error "cannot read the $key capacitance of $net_name from:\n$text"
    }
    dict set load $key [expr {$range eq "" ? $low : max($low, $high)}]
  }
  return $load
}

# Routed length of a net in um, the longer side of every wire segment.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set length 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc timing_pin {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no timing pin [$iterm getName]"
  }
  return $pin
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "no input on [$inst getName]"
}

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
set block [ord::get_db_block]

# SPURS
# A spur is a spur buffer with the gate clones it drives. The cells between
# the tap driver's net and the spur buffer are its delay cells.
set spurs {}
set clones {}
set free_spurs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spur_(fe[0-9]+|centre|west|east)_[0-9]+$} $name]} {
    continue
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    error "spur $name drives no net"
  }
  set pins {}
  set trims {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set role [clock_cell_role $load [[$iterm getMTerm] getName]]
    if {$role eq "gate"} {
      lappend pins [timing_pin $iterm]
    } elseif {[string match clock_balance_trim_* [$load getName]]} {
      lappend trims [regsub {^sky130_fd_sc_hd__} [[$load getMaster] getName] {}]
    } elseif {$role ne "diode"} {
      lappend others "[$load getName] ([regsub {^sky130_fd_sc_hd__} [[$load getMaster] getName] {}])"
    }
  }
  if {![llength $pins]} {
    lappend free_spurs $name
    continue
  }
  set front {}
  set down [input_iterm $inst]
  while {1} {
    set feed [$down getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || [llength [$feed getITerms]] != 2} {
      break
    }
    set cell [$driver getInst]
    if {[clock_cell_role $cell A] ne "pass" || [string match *mux2* [[$cell getMaster] getName]]} {
      break
    }
    lappend front [regsub {^sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]
    set down [input_iterm $cell]
  }
  set load [net_load [$net getName]]
  set input_pin [timing_pin [input_iterm $inst]]
  set arrivals [lmap pin $pins {pin_value $pin arrival_max_rise}]
  set slews [lmap pin $pins {pin_value $pin slew_max_rise}]
  foreach pin $pins arrival $arrivals slew $slews {
    lappend clones [list [plain [get_full_name $pin]] $name $arrival $slew]
  }
  dict set spurs $name [dict create \
    cell [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] \
    front [lreverse $front] \
    trims $trims \
    others $others \
    count [llength $pins] \
    input_slew [pin_value $input_pin slew_max_rise] \
    tap_arrival [pin_value [timing_pin $down] arrival_max_rise] \
    pin_load [dict get $load pin] \
    wire_load [dict get $load wire] \
    length [wire_length $net] \
    earliest [tcl::mathfunc::min {*}$arrivals] \
    latest [tcl::mathfunc::max {*}$arrivals] \
    slew [tcl::mathfunc::max {*}$slews]]
}
if {![llength $clones]} {
  error "no gate clone behind a spur"
}

# TABLE
set clones [lsort -real -index 2 $clones]
set earliest [lindex $clones 0 2]
set latest [lindex $clones end 2]
set pattern "^([join [dict keys $GATE_TAPS] |])\\."
set regional [lmap clone $clones {expr {[regexp $pattern [lindex $clone 0]] ? [lindex $clone 2] : [continue]}}]
if {![llength $regional]} {
  error "no regional gate clone behind a spur"
}
set lines {}
lappend lines "Generated by scripts/spur_report.tcl from [file tail $layout_def] and [file tail $parasitics]."
lappend lines [format "clk_core gate clones at %s on %s, late rising arrivals in ns" $corner [file tail $layout_def]]
lappend lines [format "%d clones from %.3f to %.3f ns, spread %.3f ns" [llength $clones] $earliest $latest [expr {$latest - $earliest}]]
lappend lines [format "%d regional clones from %.3f to %.3f ns, spread %.3f ns" [llength $regional] \
  [lindex $regional 0] [lindex $regional end] [expr {[lindex $regional end] - [lindex $regional 0]}]]
lappend lines ""
lappend lines [format "%-16s %-9s %-24s %5s %7s %7s %7s %7s %7s %7s %7s %7s  %s" \
  spur cell "delay cells" clones tap "in slew" "pin pF" "wire pF" "um" first last "slew" "below top"]
set ranked {}
foreach pair [lsort -real -index 1 [lmap {name spur} $spurs {list $name [dict get $spur earliest]}]] {
  lappend ranked [lindex $pair 0] [dict get $spurs [lindex $pair 0]]
}
foreach {name spur} $ranked {
  dict with spur {
    lappend lines [format "%-16s %-9s %-24s %5d %7.3f %7.3f %7.4f %7.4f %7.0f %7.3f %7.3f %7.3f  %+.3f%s%s" \
      $name $cell [expr {[llength $front] ? [join $front ,] : "-"}] $count $tap_arrival $input_slew $pin_load $wire_load \
      $length $earliest $latest $slew [expr {$earliest - $latest}] \
      [expr {[llength $trims] ? "  trims: [join [lsort $trims] {, }]" : ""}] \
      [expr {[llength $others] ? "  other loads: [join $others {, }]" : ""}]]
  }
}
lappend lines "spurs that drive no gate clone: [expr {[llength $free_spurs] ? [join $free_spurs] : "none"}]"
lappend lines ""
lappend lines "earliest ten clones"
foreach clone [lrange $clones 0 9] {
  lappend lines [format "  %-44s %-16s %7.3f %7.3f" {*}$clone]
}
lappend lines "latest ten clones"
foreach clone [lrange $clones end-9 end] {
  lappend lines [format "  %-44s %-16s %7.3f %7.3f" {*}$clone]
}
set low {}
foreach {name spur} $ranked {
  if {[dict get $spur earliest] < $latest - $floor_band} {
    lappend low $name
  }
}
lappend lines [format "spurs with a clone more than %.2f ns before the latest: %d (%s)" \
  $floor_band [llength $low] [join $low " "]]
lappend lines "every clone by spur"
foreach {name spur} $ranked {
  set times {}
  foreach clone $clones {
    if {[lindex $clone 1] eq $name} {
      lappend times [format "%s %.3f" [regsub {^.*u_gate_} [lindex $clone 0] {}] [lindex $clone 2]]
    }
  }
  lappend lines [format "  %-16s %s" $name [join $times ", "]]
}
foreach line $lines {
  puts $line
}
if {$table ne ""} {
  set channel [open $table w]
  puts $channel [join $lines \n]
  close $channel
}
