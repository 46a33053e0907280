# CELL ROLES ON A CLOCK NET
# Cells are told apart by their sky130_fd_sc_hd names. A clock that reaches
# any other cell or pin is reported as unexpected, so that a new kind of cell
# on the tree stops the checks instead of being miscounted.
proc clock_cell_role {inst pin} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    return [expr {[regexp {^clk[0-9]+$} $pin] ? "macro" : "unexpected"}]
  }
  set cell [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
  if {[regexp {^s?dlclkp_[0-9]+$} $cell]} {
    return [expr {$pin eq "CLK" ? "gate" : "unexpected"}]
  }
  # Antenna diodes on a routed clock net only load it.
  if {[regexp {^diode_[0-9]+$} $cell]} {
    return [expr {$pin eq "DIODE" ? "diode" : "unexpected"}]
  }
  # The functional clock enters a root mux at A0. At A1 the ring mux takes
  # the core root clock for test mode only, which the functional walk leaves.
  if {[regexp {^mux2_[0-9]+$} $cell]} {
    return [expr {$pin eq "A0" ? "pass" : ($pin eq "A1" ? "test" : "unexpected")}]
  }
  if {[regexp {^(clk)?buf_|^bufbuf_|^clkdlybuf4s[0-9]+_|^dlygate4sd[0-9]_|^dlymetal6s[0-9]s_} $cell]} {
    return [expr {$pin eq "A" ? "pass" : "unexpected"}]
  }
  if {[regexp {^(clk)?inv_|^clkinvlp_|^bufinv_} $cell]} {
    return [expr {$pin eq "A" ? "invert" : "unexpected"}]
  }
  if {[regexp {^s?e?df[a-z]+_[0-9]+$} $cell]} {
    return [expr {$pin in {CLK CLK_N} ? "flop" : "unexpected"}]
  }
  if {[regexp {^dl[a-z]+_[0-9]+$} $cell]} {
    return [expr {$pin in {GATE GATE_N} ? "latch" : "unexpected"}]
  }
  return unexpected
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CLOCK WALK
# Follows the clock from a port through muxes, buffers, inverters and clock
# gates. Returns a dict with the sinks (pin name, role, gates passed,
# inversions modulo two), the gates (name, gates above, inversions), the
# test inputs of root muxes (pin name, inversions), the cells it passed
# through and the pins it could not place.
proc clock_walk {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no port $port_name with a net"
  }
  set sinks {}
  set passed {}
  set gates {}
  set tests {}
  set unexpected {}
  set seen [dict create]
  set stack [list [list [$port getNet] {} 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net above inverted
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $port_name} {
        lappend unexpected "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set role [clock_cell_role $inst $pin]
      switch $role {
        pass - invert {
          lappend passed $inst
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend stack [list $next $above [expr {$inverted ^ ($role eq "invert")}]]
          }
        }
        gate {
          lappend gates [list [$inst getName] $above $inverted]
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend stack [list $next [concat $above [list [$inst getName]]] $inverted]
          }
        }
        unexpected {
          lappend unexpected "[$inst getName]/$pin ([[$inst getMaster] getName])"
        }
        test {
          lappend tests [list [$iterm getName] $inverted]
        }
        diode {
        }
        default {
          lappend sinks [list [$iterm getName] $role $above $inverted]
        }
      }
    }
  }
  return [dict create sinks $sinks passed $passed gates $gates tests $tests unexpected $unexpected]
}

# POLARITY
# A sink, a gate's clock pin or a root mux's test input behind an odd number
# of inverters takes the falling edge of its port. Returns the inverted pins
# of a walk by kind: gates (their clock pins), tests, sinks, and below for
# the inverted sinks under an inverted gate, whose fault is that gate's.
proc clock_inverted {walk} {
  set inverted_gates [dict create]
  set gates {}
  foreach gate [dict get $walk gates] {
    lassign $gate name above inverted
    if {$inverted} {
      dict set inverted_gates $name 1
      lappend gates $name/CLK
    }
  }
  set tests {}
  foreach test [dict get $walk tests] {
    lassign $test pin inverted
    if {$inverted} {
      lappend tests $pin
    }
  }
  set sinks {}
  set below {}
  foreach sink [dict get $walk sinks] {
    lassign $sink pin role above inverted
    if {!$inverted} {
      continue
    }
    set under 0
    foreach name $above {
      if {[dict exists $inverted_gates $name]} {
        set under 1
      }
    }
    if {$under} {
      lappend below $pin
    } else {
      lappend sinks $pin
    }
  }
  return [dict create gates $gates tests $tests sinks $sinks below $below]
}

# DESIGN INPUT
# A DEF is read as placed; a Verilog netlist is linked under its top module.
proc read_design {path top} {
  global TECH_LEF SC_LEF ADDITIONAL_LEFS
  if {![file exists $path]} {
    error "no design file $path"
  }
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach lef $ADDITIONAL_LEFS {
    read_lef $lef
  }
  if {[string match *.def $path]} {
    read_def $path
  } else {
    read_verilog $path
    link_design $top
  }
}
