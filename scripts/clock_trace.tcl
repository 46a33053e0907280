set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir clock_tree.tcl]
set layout_def [file normalize [setting_from_env CLOCK_DEF $RESULTS_DIR/cordelia_tcc.def]]
set constraints [file normalize [setting_from_env CLOCK_SDC $FLOW_ROOT/constraints/func.sdc]]
set parasitics [setting_from_env CLOCK_SPEF ""]
set corner [setting_from_env CORNER ss_100C_1v60]
set trace_pins [setting_from_env TRACE_PINS latest]   ;# sink pins, "latest" or "earliest"

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "no $property at [get_full_name $pin] ($value)"
  }
  return $value
}

# Total capacitance of a net at the corner (the larger figure), from
# report_net.
proc net_load {net_name} {
  sta::redirect_string_begin
  report_net -digits 4 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "report_net gives no total capacitance for $net_name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# Manhattan distance in um from a pin's cell (or port) to the next pin's cell.
proc pin_point {pin} {
  set block [ord::get_db_block]
  if {[catch {sta::sta_to_db_pin $pin} iterm]} {
    set iterm NULL
  }
  if {$iterm ne "NULL" && $iterm ne ""} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set bterm [$block findBTerm [plain [get_full_name $pin]]]
  if {$bterm eq "NULL"} {
    error "no place for [get_full_name $pin]"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  lassign [pin_point $from] x0 y0
  lassign [pin_point $to] x1 y1
  return [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# The input of a cell on the clock path: A of a buffer, CLK of a clock
# gate, A0 of a root mux (its functional input; A1 is the test clock).
proc clock_input_of {inst_name} {
  foreach name {A CLK A0} {
    set pin [get_pins -quiet $inst_name/$name]
    if {[llength $pin] == 1} {
      return $pin
    }
  }
  error "[plain $inst_name]: no clock input A, CLK or A0"
}

proc trace {sink_name} {
  set sink [get_pins $sink_name]
  if {[llength $sink] != 1} {
    error "no pin [plain $sink_name]"
  }
  # Walk up from the sink: driver of the net, then that cell's clock input.
  set stages {}
  set pin $sink
  for {set guard 0} {$guard < 64} {incr guard} {
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      set port [get_ports -of_objects $net]
      if {[llength $port] != 1} {
        error "net [get_full_name $net] has neither a driving cell nor one port"
      }
      set stages [linsert $stages 0 [list port [get_full_name $port] [get_full_name $net] $pin]]
      break
    }
    set inst [get_cells -of_objects $driver]
    set stages [linsert $stages 0 [list cell [get_full_name $inst] [get_full_name $net] $pin $driver]]
    set pin [clock_input_of [get_full_name $inst]]
  }
  if {[lindex $stages 0 0] ne "port"} {
    error "no clock port above [plain $sink_name] within 64 stages"
  }
  puts ""
  puts "path to [plain $sink_name]"
  puts [format "  %-40s %-28s %8s %8s %8s %8s %8s %8s %8s %8s" instance cell "x um" "y um" \
    "in ns" "slew ns" "cell ns" "span um" "load pF" "wire ns"]
  set block [ord::get_db_block]
  set port_arrival 0.0
  # The rising port edge falls behind an inverter, so each pin is read at
  # the transition that the rising edge makes there.
  set edge rise
  foreach stage $stages {
    if {[lindex $stage 0] eq "port"} {
      lassign $stage kind port_name net_name next
      set next_arrival [number $next arrival_max_rise]
      puts [format "  %-40s %-28s %8s %8s %8.3f %8s %8s %8.0f %8.4f %8.3f" [plain $port_name] port - - \
        $port_arrival - - [distance [get_ports $port_name] $next] [net_load $net_name] [expr {$next_arrival - $port_arrival}]]
      continue
    }
    lassign $stage kind inst_name net_name next driver
    set input [clock_input_of $inst_name]
    set inst [$block findInst [plain $inst_name]]
    lassign [$inst getLocation] x y
    set in_arrival [number $input arrival_max_$edge]
    set in_slew [number $input slew_max_$edge]
    if {[get_property [get_lib_cells -of_objects [get_cells $inst_name]] is_inverter]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set out_arrival [number $driver arrival_max_$edge]
    set next_arrival [number $next arrival_max_$edge]
    puts [format "  %-40s %-28s %8.1f %8.1f %8.3f %8.3f %8.3f %8.0f %8.4f %8.3f" [plain $inst_name] \
      [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $in_arrival $in_slew \
      [expr {$out_arrival - $in_arrival}] [distance $driver $next] [net_load $net_name] \
      [expr {$next_arrival - $out_arrival}]]
  }
  puts [format "  %-40s %-28s %8s %8s %8.3f %8.3f" [plain $sink_name] sink - - \
    [number $sink arrival_max_$edge] [number $sink slew_max_$edge]]
}

proc run_trace {} {
  global layout_def constraints parasitics corner PDK_DIR VIEWS_DIR MACRO_MASTER DESIGN_NAME trace_pins
  set cell_lib $PDK_DIR/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach file [list $cell_lib $constraints $layout_def] {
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
    set wires extracted
  } else {
    estimate_parasitics -placement
    set wires "estimated from placement"
  }
  puts "clk_core paths at $corner, [file tail $layout_def], wires $wires, late arrivals of the rising port edge"
  set sinks {}
  foreach name $trace_pins {
    if {$name in {latest earliest}} {
      set best ""
      foreach pin [all_registers -clock clk_core -clock_pins] {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
          continue
        }
        if {$best eq "" || ($name eq "latest" ? $value > $best : $value < $best)} {
          set best $value
          set chosen [get_full_name $pin]
        }
      }
      if {$best eq ""} {
        error "no register clock pin of clk_core with an arrival"
      }
      lappend sinks $chosen
    } else {
      lappend sinks $name
    }
  }
  foreach sink $sinks {
    trace $sink
  }
}

if {[catch {run_trace} message]} {
  puts "FAIL clock trace $corner: $message"
  exit 1
}
exit 0
