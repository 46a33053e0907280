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

proc size_for_slew {stage} {
  global DONT_USE_CELLS
  set block [ord::get_db_block]
  set total 0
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
  return $total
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
