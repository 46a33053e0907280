set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow settings.tcl]
source [file join $script_dir clock_tree.tcl]
set netlist [file normalize [setting_from_env SCAN_NETLIST $RESULTS_DIR/$DESIGN_NAME.v]]
set chain_file [file normalize [setting_from_env SCAN_CHAINS $FLOW_ROOT/build/checks/scan/chains.txt]]
set chain_count 16

proc plain {name} {
  return [string map {\\ {}} $name]
}

# SCAN PATH ROLES
# A chain runs from scan_in through the SCD pins of scan flip-flops, the D pins
# of lock-up latches and any buffers or inverters, to scan_out.
proc scan_role {inst pin} {
  set cell [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  if {[regexp {^s(e)?df[a-z]+_[0-9]+$} $cell]} {
    return [expr {$pin eq "SCD" ? "flop" : "other"}]
  }
  if {[regexp {^dlx[a-z]+_[0-9]+$} $cell]} {
    return [expr {$pin eq "D" ? "latch" : "other"}]
  }
  if {[regexp {^(clk)?buf_|^bufbuf_|^clkdlybuf4s[0-9]+_|^dlygate4sd[0-9]_|^dlymetal6s[0-9]s_} $cell]} {
    return [expr {$pin eq "A" ? "buffer" : "other"}]
  }
  if {[regexp {^(clk)?inv_|^clkinvlp_|^bufinv_} $cell]} {
    return [expr {$pin eq "A" ? "inverter" : "other"}]
  }
  return other
}

# Every scan element that a net reaches, through buffers and inverters, as
# {kind element inversion}; kind is flop, latch or port. Only scan_out counts
# as a port, because a chain's last flip-flop can drive a functional output too.
proc scan_successors {net inversion self} {
  set found {}
  set stack [list [list $net $inversion]]
  set seen [dict create]
  while {[llength $stack]} {
    lassign [lindex $stack end] net inversion
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $self} {
        continue
      }
      set role [scan_role $inst [[$iterm getMTerm] getName]]
      switch $role {
        flop - latch {
          lappend found [list $role $inst $inversion]
        }
        buffer - inverter {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend stack [list $next [expr {$role eq "inverter" ? !$inversion : $inversion}]]
          }
        }
      }
    }
  }
  return $found
}

# The output that carries the scan data onward, with its polarity.
proc scan_output {inst} {
  foreach {pin inversion} {Q 0 Q_N 1} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $inversion]
    }
  }
  error "[plain [$inst getName]] drives no net"
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on scan_in\[$index\]"
  }
  set flops {}
  set latches 0
  set net [$port getNet]
  set inversion 0
  set self NULL
  while 1 {
    set next [scan_successors $net $inversion $self]
    if {[llength $next] != 1} {
      set where [expr {[llength $flops] ? "after [plain [[lindex $flops end] getName]]" : "at scan_in\[$index\]"}]
      error "chain $index has [llength $next] scan successors $where"
    }
    lassign [lindex $next 0] kind element inversion
    if {$kind eq "port"} {
      if {$element ne "scan_out\[$index\]"} {
        error "chain $index ends at $element"
      }
      set drivers 0
      foreach iterm [[[$block findBTerm $element] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          incr drivers
        }
      }
      if {$drivers != 1} {
        error "scan_out\[$index\] has $drivers drivers"
      }
      break
    }
    if {$kind eq "flop"} {
      lappend flops $element
    } else {
      incr latches
    }
    if {[llength $flops] > 100000} {
      error "chain $index does not end"
    }
    lassign [scan_output $element] net output_inversion
    set inversion [expr {$inversion ^ $output_inversion}]
    set self $element
  }
  return [list $flops $latches $inversion]
}

proc run_trace {} {
  global netlist chain_file chain_count DESIGN_NAME
  read_design $netlist $DESIGN_NAME
  set block [ord::get_db_block]

  # CHAINS
  set lines {}
  set chained 0
  puts [format "%-6s %7s %8s %9s  %s" chain flops latches inverted "first and last flip-flop"]
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $index] flops latches inversion
    if {![llength $flops]} {
      error "chain $index holds no flip-flop"
    }
    incr chained [llength $flops]
    puts [format "%-6d %7d %8d %9d  %s .. %s" $index [llength $flops] $latches $inversion \
      [plain [[lindex $flops 0] getName]] [plain [[lindex $flops end] getName]]]
    lappend lines "$index [llength $flops] $inversion"
  }

  # COVERAGE
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  puts "scan chains: $chained of $scan_flops scan flip-flops in $chain_count chains"

  file mkdir [file dirname $chain_file]
  set handle [open $chain_file w]
  puts $handle [join $lines \n]
  close $handle
}

if {[catch {run_trace} message]} {
  puts "FAIL scan chains: $message"
  exit 1
}
