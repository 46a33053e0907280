source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES
file mkdir $REPORTS_DIR
read_libraries $CLOCK_CORNERS
read_db $RESULTS_DIR/3_scan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# CONSTRAINTS
read_timing_scenes $CLOCK_CORNERS
set_wire_values
set_dont_use $DONT_USE_CELLS
foreach mode $TIMING_MODES {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $TIMING_MODES 0]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set middle [expr {$core_x0 + $core_width / 2.0}]
set trunk_y [read_channel_y]
set centre_x0 [expr {$core_x0 + 3 * $MACRO_WIDTH + 4 * $MACRO_SPACING}]
set centre_x1 [expr {$core_x1 - 3 * $MACRO_WIDTH - 4 * $MACRO_SPACING}]
set trunk_cells {}
set trunk_nets {}

proc cell_named {pattern master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_pattern cell matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A trunk cell is fixed on the row at (x, y), driven by the given net, and
# drives a new net of its own name.
proc trunk_cell {master name x y input} {
  global trunk_cells trunk_nets
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  $net setSigType CLOCK
  fix_on_row $inst $x $y
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return $net
}

# Buffers spaced evenly from one point to the next, the last on the end
# point.
proc trunk_run {name x0 y0 x1 y1 stages input} {
  global TRUNK_BUFFER
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set net [trunk_cell $TRUNK_BUFFER ${name}_$stage $x $y $net]
  }
  return $net
}

# ROOT MUX
# It goes on the first row at the middle of the south edge, beside the
# clk_core pin.
set root_mux [cell_named u_clk_mux_core.* *mux2*]
set root_net [output_net $root_mux]
fix_on_row $root_mux $middle [expr {$core_y0 + 1.0}]
set root_y [ord::dbu_to_microns [lindex [$root_mux getLocation] 1]]

# SINKS OF THE ROOT
# The regional gates go to their taps. Every other sink of the root belongs to
# the centre or to a wing by its place. There the local gates get a feed of
# their own, so that the tree below each of them, and the free registers,
# can be padded alone.
array set gate_pin {}
foreach {gate_name fraction} $GATE_TAPS {
  set gate_pin($gate_name) [[find_gate $gate_name] findITerm CLK]
}
set gate_pins [lmap {name fraction} $GATE_TAPS {set gate_pin($name)}]
array set free_sinks {west {} centre {} east {}}
array set local_gates {west {} centre {} east {}}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm in $gate_pins} {
    continue
  }
  set x [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]
  set side [expr {$x < $centre_x0 ? "west" : ($x >= $centre_x1 ? "east" : "centre")}]
  if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend local_gates($side) $iterm
  } else {
    lappend free_sinks($side) $iterm
  }
}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

# TRUNK
set branch_west [expr {$core_x0 + $core_width / 4.0}]
set branch_east [expr {$core_x0 + 3 * $core_width / 4.0}]
set centre_net [trunk_run trunk_north $middle $root_y $middle $trunk_y $TRUNK_NORTH_STAGES $root_net]
set west_net [trunk_run trunk_west $middle $trunk_y $branch_west $trunk_y $TRUNK_BRANCH_STAGES $centre_net]
set east_net [trunk_run trunk_east $middle $trunk_y $branch_east $trunk_y $TRUNK_BRANCH_STAGES $centre_net]
set tap_net(u_gate_fe0) [trunk_run trunk_fe0 $branch_west $trunk_y [expr {$core_x0 + $core_width / 8.0}] $trunk_y $TRUNK_TAP_STAGES $west_net]
set tap_net(u_gate_fe1) [trunk_run trunk_fe1 $branch_west $trunk_y [expr {$core_x0 + 3 * $core_width / 8.0}] $trunk_y $TRUNK_TAP_STAGES $west_net]
set tap_net(u_gate_fe2) [trunk_run trunk_fe2 $branch_east $trunk_y [expr {$core_x0 + 5 * $core_width / 8.0}] $trunk_y $TRUNK_TAP_STAGES $east_net]
set tap_net(u_gate_fe3) [trunk_run trunk_fe3 $branch_east $trunk_y [expr {$core_x0 + 7 * $core_width / 8.0}] $trunk_y $TRUNK_TAP_STAGES $east_net]
foreach gate_name {u_gate_fe0 u_gate_fe1 u_gate_fe2 u_gate_fe3} {
  $gate_pin($gate_name) connect $tap_net($gate_name)
}

# PADDED TAPS
# The centre and the branch points get chains of delay cells up to the
# arrival at the front-end taps. Each chain drives its regional gate, the root
# cell of its free branch and the feed of its local gates.
set padded {
  centre u_gate_cmp      centre_net
  west   u_gate_bwr_west west_net
  east   u_gate_bwr_east east_net
}
array set pad_x [list centre $middle west $branch_west east $branch_east]
array set pad_stages [list centre $PAD_STAGES_CENTRE west $PAD_STAGES_BRANCH east $PAD_STAGES_BRANCH]
array set pad_cells {}

proc build_pad {side} {
  global padded pad_x pad_stages pad_cells trunk_y PAD_CELL gate_pin free_root gate_feed trunk_cells trunk_nets
  foreach {name gate source} $padded {
    if {$name eq $side} {
      break
    }
  }
  set net [set ::$source]
  set first [llength $trunk_cells]
  for {set stage 1} {$stage <= $pad_stages($side)} {incr stage} {
    set net [trunk_cell $PAD_CELL pad_${side}_$stage $pad_x($side) $trunk_y $net]
  }
  set pad_cells($side) [lrange $trunk_cells $first end]
  $gate_pin($gate) connect $net
  [$free_root($side) findITerm A] connect $net
  [$gate_feed($side) findITerm A] connect $net
}

proc remove_pad {side} {
  global pad_cells gate_pin padded free_root gate_feed trunk_cells trunk_nets
  foreach {name gate source} $padded {
    if {$name eq $side} {
      break
    }
  }
  $gate_pin($gate) disconnect
  [$free_root($side) findITerm A] disconnect
  [$gate_feed($side) findITerm A] disconnect
  foreach inst $pad_cells($side) {
    set net [[$inst findITerm X] getNet]
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set pad_cells($side) {}
}

# FREE BRANCH ROOTS AND GATE FEEDS
proc root_cell {name x y sinks} {
  global TRUNK_BUFFER trunk_cells
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $TRUNK_BUFFER] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  fix_on_row $inst $x $y
  lappend trunk_cells $inst
  foreach iterm $sinks {
    $iterm connect $net
  }
  return $inst
}

array set free_net {}
array set feed_net {}
foreach side {west centre east} {
  set free_root($side) [root_cell free_root_$side $pad_x($side) $trunk_y $free_sinks($side)]
  set free_net($side) [output_net $free_root($side)]
  set gate_feed($side) [root_cell gate_feed_$side $pad_x($side) $trunk_y $local_gates($side)]
  set feed_net($side) [output_net $gate_feed($side)]
  puts "free branch $side: [llength $free_sinks($side)] sinks, [llength $local_gates($side)] local gates"
}
foreach side {centre west east} {
  build_pad $side
}

# PAD TUNING
# Each chain is grown or cut by whole cells until its gate sees the mean
# arrival of the front-end gates at the slow corner, then the spread is
# reported at every corner.
# Late arrival of the rising clk_core edge at a pin in one scene, or nothing.
proc pin_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {[regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

proc arrival {iterm scene} {
  return [pin_arrival [sta::db_to_sta_pin $iterm] $scene]
}

proc gate_arrival {gate_name scene} {
  global gate_pin
  return [arrival $gate_pin($gate_name) $scene]
}

proc front_end_mean {scene} {
  set sum 0.0
  foreach gate_name {u_gate_fe0 u_gate_fe1 u_gate_fe2 u_gate_fe3} {
    set sum [expr {$sum + [gate_arrival $gate_name $scene]}]
  }
  return [expr {$sum / 4}]
}

set slow_scene [lindex $CLOCK_CORNERS 0]_[lindex $TIMING_MODES 0]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set target [front_end_mean $slow_scene]
  set changed 0
  foreach {side gate source} $padded {
    set stages $pad_stages($side)
    set gate_time [gate_arrival $gate $slow_scene]
    set input_time [arrival [$free_root($side) findITerm A] $slow_scene]
    if {$stages > 0} {
      set input_time [arrival [[lindex $pad_cells($side) 0] findITerm A] $slow_scene]
      set cell_delay [expr {max(0.02, ($gate_time - $input_time) / $stages)}]
    } else {
      set cell_delay $PAD_CELL_DELAY
    }
    set wanted [expr {max(0, int(round(($target - $input_time) / $cell_delay)))}]
    puts [format "pad %s round %d: %d cells of %.3f ns, gate at %.3f ns, front-end gates at %.3f ns" \
      $side $round $stages $cell_delay $gate_time $target]
    if {$wanted != $stages} {
      remove_pad $side
      set pad_stages($side) $wanted
      build_pad $side
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

# CLOCK TREES
# Trees are built below the regional gates, the local gates of the free
# branches and the three free branch roots, and for clk_ring below its mux.
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    set net [output_net $inst]
    if {$net ne "NULL"} {
      lappend leaf_nets $net
    }
  }
}
foreach side {west centre east} {
  lappend leaf_nets $free_net($side)
  if {[llength $local_gates($side)]} {
    lappend leaf_nets $feed_net($side)
  }
}
set ring_mux [cell_named u_clk_mux_ring.* *mux2*]
set ring_net [output_net $ring_mux]
lappend leaf_nets $ring_net
set leaf_names [lmap net $leaf_nets {$net getName}]
clock_tree_synthesis -clk_nets $leaf_names -root_buf $CTS_ROOT_BUFFER -buf_list $CTS_BUFFERS \
  -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_MAX_SKEW -apply_ndr none
join_fences
detailed_placement

# LEAF TARGET
# A tree that lands early gets buffers at its root until every clk_core
# tree ends within one buffer of the latest.
proc tree_sinks {net} {
  set sinks {}
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach item $level {
      foreach iterm [$item getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv)_} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set level $next
  }
  return $sinks
}

proc tree_latency {net scene} {
  set latest 0.0
  foreach iterm [tree_sinks $net] {
    set time [arrival $iterm $scene]
    if {$time ne "" && $time > $latest} {
      set latest $time
    }
  }
  return $latest
}

set core_leaves {}
foreach net $leaf_nets {
  if {$net ne $ring_net && $net ni [array get feed_net]} {
    lappend core_leaves $net
  }
}
for {set round 0} {$round < $LEAF_TARGET_ROUNDS} {incr round} {
  estimate_parasitics -placement
  set latencies {}
  foreach net $core_leaves {
    lappend latencies [list [tree_latency $net $slow_scene] $net]
  }
  set latest [lindex [lsort -real -index 0 $latencies] end 0]
  set added 0
  foreach item $latencies {
    lassign $item latency net
    set stages [expr {int(floor(($latest - $latency) / $ROOT_CELL_DELAY))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set loads [lmap iterm [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}] \
        {sta::db_to_sta_pin $iterm}]
      insert_buffer -load_pins $loads -buffer_cell $ROOT_CELL -buffer_name leaf_root -net_name leaf_root_net
      incr added
    }
  }
  puts [format "leaf target round %d: latest tree %.3f ns, %d root cells added" $round $latest $added]
  if {$added == 0} {
    break
  }
  join_fences
  detailed_placement
}

# Insertion and skew over all clk_core sinks, and the arrival at each
# regional gate, at every corner.
proc report_clock_figures {stage corners gates} {
  global REPORTS_DIR TIMING_MODES
  set mode [lindex $TIMING_MODES 0]
  set sinks [all_registers -clock clk_core -clock_pins]
  set report [open $REPORTS_DIR/${stage}_clock.rpt w]
  foreach corner $corners {
    set earliest 1e9
    set latest -1e9
    foreach pin $sinks {
      set time [pin_arrival $pin ${corner}_$mode]
      if {$time eq ""} {
        continue
      }
      if {$time < $earliest} {
        set earliest $time
        set first [get_full_name $pin]
      }
      if {$time > $latest} {
        set latest $time
        set last [get_full_name $pin]
      }
    }
    set line [format "clock %s at %s: insertion %.3f ns, skew %.3f ns over %d sinks (earliest %s, latest %s)" \
      $stage $corner $latest [expr {$latest - $earliest}] [llength $sinks] $first $last]
    puts $line
    puts $report $line
    set taps {}
    foreach iterm $gates {
      lappend taps [format "%s %.3f" [[$iterm getInst] getName] [arrival $iterm ${corner}_$mode]]
    }
    set times [lmap tap $taps {lindex $tap 1}]
    set line [format "tap %s at %s: %s, spread %.3f ns" $stage $corner [join $taps ", "] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts $line
    puts $report $line
  }
  close $report
  foreach corner $corners {
    report_clock_latency -clocks clk_core -scenes ${corner}_$mode >> $REPORTS_DIR/${stage}_clock.rpt
  }
}

# CLOCK FIGURES BEFORE REPAIR
estimate_parasitics -placement
report_clock_figures cts_tree $CLOCK_CORNERS [list $gate_pin(u_gate_fe0) $gate_pin(u_gate_fe1) \
  $gate_pin(u_gate_fe2) $gate_pin(u_gate_fe3) $gate_pin(u_gate_cmp) $gate_pin(u_gate_bwr_west) $gate_pin(u_gate_bwr_east)]

# TIMING REPAIR
# The constraints are read again with the tree built, so that the port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
foreach {mode sdc} $SDC_FILES {
  read_sdc -mode $mode $sdc
}
set_mode [lindex $TIMING_MODES 0]
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $CTS_SETUP_MARGIN -hold_margin $CTS_HOLD_MARGIN
join_fences
detailed_placement
check_placement

# FIGURES
estimate_parasitics -placement
report_clock_figures cts $CLOCK_CORNERS [list $gate_pin(u_gate_fe0) $gate_pin(u_gate_fe1) \
  $gate_pin(u_gate_fe2) $gate_pin(u_gate_fe3) $gate_pin(u_gate_cmp) $gate_pin(u_gate_bwr_west) $gate_pin(u_gate_bwr_east)]
report_stage_timing cts
report_design_area

# RESULTS
write_db $RESULTS_DIR/4_cts.odb
write_def $RESULTS_DIR/4_cts.def

# GLOBAL ROUTE
route_for_overflow cts
