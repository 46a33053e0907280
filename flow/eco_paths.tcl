# Helpers of the ECO rounds. endpoint_object: the pin or, for an output
# port, the port that a timing endpoint names.
# flow/eco.tcl and flow/eco_judge.tcl read the endpoints of the paths that a
# round repairs by name.
proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    return $ports
  }
  error "no pin or port $name"
}

# A design round's repair laid long wires behind clkbuf_1 and buf_4 repair
# buffers (run 27: a chain to a bank's address register with a buf_4 of
# 1.51 ns, setup -1.54 ns). After it, every buffer or inverter that drives a
# signal net over the plan's shortest pitch (the buf_4 wire on met3, 345 um)
# takes at least the size of the plan cell whose pitch covers the net's span,
# so that no buffer below size 4 drives a wire over the pitch. Only sizes
# change; no cell is added. Prints one line and returns the count.
proc size_long_net_buffers {stage} {
  global LONG_NET_CELLS
  set block [ord::get_db_block]
  set shortest [lindex $LONG_NET_CELLS 0 1]
  set resized 0
  set long 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver NULL
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^(CLK|CLK_N|GATE|GATE_N|clk0|clk1)$} [[$iterm getMTerm] getName]]} {
        set clocked 1
      }
    }
    if {$driver eq "NULL" || $clocked} {
      continue
    }
    set inst [$driver getInst]
    if {[$inst isDoNotTouch]
        || ![regexp {^sky130_fd_sc_hd__(?:clk)?(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] -> kind size]} {
      continue
    }
    set span [net_span $net $driver]
    if {$span <= $shortest} {
      continue
    }
    incr long
    regexp {_([0-9]+)$} [plan_cell_for $span] -> want
    if {$size < $want || [string match *clk* [[$inst getMaster] getName]]} {
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] sky130_fd_sc_hd__${kind}_[expr {max($size, $want)}]
      incr resized
    }
  }
  puts "long nets $stage: $long buffer-driven nets over $shortest um, $resized buffers resized to the plan"
  return $resized
}

# Drivers of the nets whose pins break a slew limit at ss, each set one size
# up within its family, in up to four passes that each read the timer again.
# Only sizes change, so the nets keep their routes; in run 28 a design
# round's new buffers mended slew but lost 1.5 ns of setup on re-laid nets.
# Ports, macros, clock nets and dont_touch cells are left alone. Prints one
# line a pass and returns the count of cells resized.
proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${family}*] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $family](\[0-9\]+)\$" $name -> other] && $other > $size
        && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

# CONTROL PORTS
# scan_en and test_mode are held by case analysis in both modes, so the timer
# gives their buffer trees no slew, while sign-off's electrical check judges
# those nets' slew all the same (a scan_en repair pair at 2.64 ns at ss in
# run 45, which the ECO had not seen). The slew and load counts and the slew
# sizing lift that case analysis; restore_control_cases reads the modes'
# constraints again.
proc lift_control_cases {} {
  global modes SCAN_ENABLE_PORT
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis [get_ports [list $SCAN_ENABLE_PORT test_mode]]
  }
  set_mode [lindex $modes 0]
}

proc restore_control_cases {} {
  global modes
  read_mode_constraints $modes
}

# Nets over their slew limit whose driver cannot be sized up (an or2_4, the
# largest of its family) are laid again by the router: the two such nets of
# run 45 had routed detours of 0.35 pF over 70 and 130 um. The ECO adds them
# to the nets whose wires it takes up.
set ::slew_reroute_nets {}

proc size_for_slew {stage} {
  global DONT_USE_CELLS
  set block [ord::get_db_block]
  set total 0
  lift_control_cases
  for {set pass 1} {$pass <= 4} {incr pass} {
    set text ""
    with_output_to_variable text { report_check_types -max_slew -violators }
    set drivers [dict create]
    set pins 0
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
      }
      incr pins
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    set resized 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {clk|dlclkp|sdlclkp|conb|diode|tap|fill} $master]} {
        continue
      }
      set bigger [next_size $master]
      if {$bigger eq ""} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]
              && [$net getSigType] eq "SIGNAL" && [$net getName] ni $::slew_reroute_nets} {
            lappend ::slew_reroute_nets [$net getName]
          }
        }
        continue
      }
      set barred 0
      foreach pattern $DONT_USE_CELLS {
        if {[string match $pattern $bigger]} {
          set barred 1
        }
      }
      if {$barred} {
        continue
      }
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $bigger
      incr resized
    }
    puts "slew sizing $stage pass $pass: $pins pins over their slew limit at ss, [dict size $drivers] drivers, $resized resized one size up"
    incr total $resized
    if {$resized == 0} {
      break
    }
  }
  restore_control_cases
  if {[llength $::slew_reroute_nets]} {
    puts "slew sizing $stage: [llength $::slew_reroute_nets] nets over their slew limit with no larger driver, to be routed again: [join $::slew_reroute_nets {, }]"
  }
  return $total
}

# ANTENNA DIODES
# Each pin that the strict antenna check (flow/antenna_check.tcl) lists for
# the layout that a round starts from gets a diode beside it, outside the
# bank where the pin is a bank's, and its net is laid again, so that the
# diode joins the pin's own lower metal. Reads the report REPORT and names
# the diodes PREFIX_N; returns the names of the nets. A report line that is neither a net, a pin nor a ratio
# stops the round.
proc add_antenna_diodes {report diode_master prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  if {$master eq "NULL"} {
    error "no master $diode_master"
  }
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set nets {}
  set count 0
  set net ""
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Net: (\S+)$} $line -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        error "$report: no net $name in the layout"
      }
      lappend nets $name
      continue
    }
    if {[regexp {^Pin: +(\S+) } $line -> pin_name]} {
      if {$net eq ""} {
        error "$report: pin $pin_name before any net"
      }
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "$report: no pin $pin_name in the layout"
      }
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        # Step out of the bank through its nearest edge, 2 um beyond it.
        set box [$inst getBBox]
        set gap 2000
        set sides [list \
          [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
        lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y
      }
      incr count
      set diode [odb::dbInst_create $block $master ${prefix}_$count]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      continue
    }
    if {[regexp {^(Layer:|Partial area ratio:|Cumulative area ratio:|Required ratio:)} $line]} {
      continue
    }
    error "$report: cannot read '$line'"
  }
  puts "eco: [llength $nets] nets in the strict antenna check, $count diodes added: [join $nets {, }]"
  return $nets
}

# The core reset tree is built by script and kept dont_touch, but two of its
# top nets, buf_16 drivers reaching cells up to 2.5 mm away, routed at 0.81
# and 0.96 ns of slew at ss (run 30). A design step lifts dont_touch from
# every signal net whose pins break a slew limit, so that its repair may
# buffer it; clock nets stay as they are. Returns the names of the nets.
proc release_slow_dont_touch_nets {} {
  set block [ord::get_db_block]
  set text ""
  with_output_to_variable text { report_check_types -max_slew -violators }
  set released {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set sta_net [get_nets -quiet -of_objects $pin]
    if {$sta_net eq ""} {
      continue
    }
    set net [$block findNet [get_full_name $sta_net]]
    if {$net eq "NULL" || ![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [$net getName] in $released} {
      continue
    }
    $net setDoNotTouch 0
    lappend released [$net getName]
  }
  puts "eco: dont_touch lifted from [llength $released] signal nets over their slew limit: [join $released {, }]"
  return $released
}
