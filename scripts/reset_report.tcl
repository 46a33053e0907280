set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
set layout_def [file normalize [setting_from_env RESET_DEF $RESULTS_DIR/$DESIGN_NAME.def]]
set constraints [file normalize [setting_from_env RESET_SDC $FLOW_ROOT/constraints/func.sdc]]
set parasitics [setting_from_env RESET_SPEF ""]
set corner [setting_from_env CORNER ss_100C_1v60]
set clocks [setting_from_env RESET_CLOCKS propagated]
set regions [setting_from_env RESET_REGIONS \
  {g_group[0] g_group[1] g_group[2] g_group[3] u_join u_packer u_buffer u_frame u_config}]
# The crossbar registers have no reset, by design of tcc_crossbar.
set free_regions [setting_from_env RESET_FREE_REGIONS {u_crossbar}]

# Recovery is checked at the slow and typical corners, removal at the fast one.
set check [expr {[string match ff_* $corner] ? "removal" : "recovery"}]
set delay [expr {$check eq "removal" ? "min" : "max"}]

set failures 0
proc verdict {name ok detail} {
  global failures corner check
  if {$ok} {
    puts "PASS $check $name $corner: $detail"
  } else {
    puts "FAIL $check $name $corner: $detail"
    incr failures
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc is_flip_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

# Region of an instance by its top-level name. Names outside the lists fall
# to others.
proc region_of {inst_name} {
  global regions free_regions
  set name [plain $inst_name]
  foreach region [concat $regions $free_regions] {
    if {[string first "$region." $name] == 0} {
      return $region
    }
  }
  return others
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "no timing pin [plain $name]"
  }
  return $pin
}

# Worst slack of the check at a pin, or nothing where no path is timed.
proc pin_slack {iterm} {
  global delay
  set value [get_property [sta_pin $iterm] slack_$delay]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc pin_arrival {iterm} {
  global delay
  set pin [sta_pin $iterm]
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${delay}_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

# Buffers, inverters and the delay cells that hold repair puts on a net.
proc is_repeater {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?(buf|bufbuf|inv|invlp|dlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

# RESET NETS
# Each reset pin is followed up through repeaters to the first net whose
# driver is none. Returns {net driver pins levels} for each such net.
proc reset_nets {pins} {
  set keys {}
  foreach iterm $pins {
    set net [$iterm getNet]
    set driver [driver_of $iterm]
    set depth 0
    while {$net ne "NULL" && $driver ne "NULL" && [is_repeater $driver]} {
      set input [$driver findITerm A]
      set net [$input getNet]
      set driver [driver_of $input]
      incr depth
    }
    if {$net eq "NULL"} {
      continue
    }
    set key [$net getName]
    if {$key ni $keys} {
      lappend keys $key
      set net_of($key) $net
      set driver_of_net($key) $driver
      set pins_of($key) {}
      set depth_of($key) 0
    }
    lappend pins_of($key) $iterm
    set depth_of($key) [expr {max($depth_of($key), $depth)}]
  }
  return [lmap key $keys {list $net_of($key) $driver_of_net($key) $pins_of($key) $depth_of($key)}]
}

proc buffers_below {net} {
  set count 0
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
          incr count
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set level $next
  }
  return $count
}

proc run_report {} {
  global layout_def constraints parasitics corner clocks regions free_regions check delay
  global PDK_DIR VIEWS_DIR MACRO_MASTER TECH_LEF SC_LEF ADDITIONAL_LEFS

  # DESIGN AND CORNER
  set cell_lib $PDK_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach file [list $layout_def $cell_lib $constraints] {
    if {![file exists $file]} {
      error "missing $file"
    }
  }
  if {$clocks ni {ideal propagated}} {
    error "RESET_CLOCKS is $clocks, not ideal or propagated"
  }
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  read_def $layout_def
  read_liberty $cell_lib
  read_liberty $VIEWS_DIR/$MACRO_MASTER.lib
  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc $constraints
  set_wire_values
  if {$parasitics ne ""} {
    read_spef $parasitics
    set wires "extracted"
  } else {
    estimate_parasitics -placement
    set wires "estimated from placement"
  }
  puts "reset $check at $corner, [file tail $layout_def], wires $wires, $clocks clocks"

  # FLIP-FLOPS AND RESET PINS
  set all_regions [concat $regions $free_regions others]
  foreach region $all_regions {
    set flops($region) 0
    set count($region) 0
    set cut($region) 0
    set untimed($region) {}
    set failing($region) 0
    set worst($region) ""
    set worst_pin($region) ""
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flip_flop $inst]} {
      incr flops([region_of [$inst getName]])
      foreach name {RESET_B SET_B} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
          lappend pins $iterm
        }
      }
    }
  }
  if {![llength $pins]} {
    error "no flip-flop with a reset or set pin"
  }

  # NETS
  # Each reset net with its buffers, delay, worst slack and the worst slew at
  # its pins. The synchronizers' own reset pins hang on the reset ports,
  # whose removal the constraints cut, so they may go untimed at ff.
  array set from_port {}
  puts [format "  %-12s %-12s %6s %8s %7s %17s %9s %8s" net driver pins buffers levels "driver to pins ns" "worst ns" "slew ns"]
  foreach item [lsort -integer -decreasing -index 4 [lmap item [reset_nets $pins] {concat $item [llength [lindex $item 2]]}]] {
    lassign $item net driver net_pins levels
    set start ""
    if {$driver ne "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
          set start [pin_arrival $iterm]
        }
      }
    } elseif {[llength [$net getBTerms]]} {
      foreach iterm $net_pins {
        set from_port($iterm) 1
      }
    }
    set arrivals {}
    set slacks {}
    set slew 0.0
    foreach iterm $net_pins {
      set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
      set arrival [pin_arrival $iterm]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
      set slack [pin_slack $iterm]
      if {$slack ne ""} {
        lappend slacks $slack
      }
    }
    set span -
    if {$start ne "" && [llength $arrivals]} {
      set span [format "%.3f to %.3f" [expr {[tcl::mathfunc::min {*}$arrivals] - $start}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - $start}]]
    }
    set net_worst -
    if {[llength $slacks]} {
      set net_worst [format %+.3f [tcl::mathfunc::min {*}$slacks]]
    }
    set driver_name port
    if {$driver ne "NULL"} {
      set driver_name [plain [$driver getName]]
    }
    puts [format "  %-12s %-12s %6d %8d %7d %17s %9s %8.3f" [plain [$net getName]] $driver_name [llength $net_pins] \
      [buffers_below $net] $levels $span $net_worst $slew]
  }

  # REGIONS
  foreach iterm $pins {
    set region [region_of [[$iterm getInst] getName]]
    incr count($region)
    set slack [pin_slack $iterm]
    if {$slack eq ""} {
      if {[info exists from_port($iterm)]} {
        incr cut($region)
      } else {
        lappend untimed($region) "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      }
      continue
    }
    if {$slack < 0} {
      incr failing($region)
    }
    if {$worst($region) eq "" || $slack < $worst($region)} {
      set worst($region) $slack
      set worst_pin($region) "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  puts [format "  %-12s %6s %6s %4s %8s %8s %9s  %s" region flops pins cut untimed failing "worst ns" "worst pin"]
  foreach region $all_regions {
    set value -
    if {$worst($region) ne ""} {
      set value [format %+.3f $worst($region)]
    }
    puts [format "  %-12s %6d %6d %4d %8d %8d %9s  %s" $region $flops($region) $count($region) $cut($region) \
      [llength $untimed($region)] $failing($region) $value $worst_pin($region)]
  }

  # VERDICT
  # Every region must hold flip-flops, and all but the regions without reset
  # must hold reset pins, each of them timed, and none may miss. A pin
  # without a timed path has lost its driver or its clock.
  foreach region $all_regions {
    if {$flops($region) == 0} {
      verdict $region 0 "no flip-flops match $region"
    } elseif {$region in $free_regions} {
      verdict $region [expr {$count($region) == 0}] \
        "$flops($region) flip-flops, $count($region) reset pins in a region without reset"
    } elseif {$count($region) == 0} {
      verdict $region 0 "$flops($region) flip-flops, no reset pins"
    } elseif {[llength $untimed($region)]} {
      verdict $region 0 "[llength $untimed($region)] of $count($region) reset pins have no $check check,\
        [join [lrange $untimed($region) 0 2] {, }][expr {[llength $untimed($region)] > 3 ? " and more" : ""}]"
    } else {
      verdict $region [expr {$failing($region) == 0}] [format "%d pins, %d failing, worst %+.3f ns at %s" \
        $count($region) $failing($region) $worst($region) $worst_pin($region)]
    }
  }
}

if {[catch {run_report} message]} {
  puts "FAIL reset report $corner: $message"
  exit 1
}
exit [expr {$failures ? 1 : 0}]
