source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] balance_settings.tcl]
set_thread_count $NUM_CORES
file mkdir $REPORTS_DIR
read_libraries
read_db $RESULTS_DIR/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_values

# PARASITICS AT SS
# Every measurement reads OpenROAD's extraction at max RC, the one that the
# ECO, the views and our clock report read. On run 52's balanced layout the
# layout tool's own extraction put the gate clones 0.03 to 0.1 ns later than
# OpenROAD's, by more on the long spurs, so the balance aimed at a spread
# that the clock report did not see (0.21 against 0.28 ns).
proc extract_openroad {} {
  global RESULTS_DIR REPORTS_DIR FLOW_ROOT
  set def $RESULTS_DIR/balance_extract.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_RC) max
  set ::env(EXTRACT_SPEF) $RESULTS_DIR/balance_max.spef
  exec openroad -no_init -threads 1 -exit [file join $FLOW_ROOT flow extract.tcl] >> $REPORTS_DIR/balance_extract.log 2>@1
  file delete $def
}
extract_openroad
read_spef -name max $RESULTS_DIR/balance_max.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc -mode func [dict get $SDC_FILES func]
define_scene ss_func -mode func -liberty [concat [list [dict get $CORNER_LIBS ss]] $ADDITIONAL_LIBS] -spef max
read_mode_constraints func
read_spef -name max $RESULTS_DIR/balance_max.spef

# LEAF CELLS
# A leaf cell is the buffer or inverter that drives register or SRAM clock
# pins of clk_core. The delay cells in front of it are the buffers that drive
# nothing but the next cell towards it and stand within BALANCE_REACH of it.
# Sinks driven by any other cell count in the figures but are not moved.
array set buffer_master {}
proc cell_kind {inst} {
  global buffer_master
  set master [[$inst getMaster] getName]
  if {![info exists buffer_master($master)]} {
    set cell [get_lib_cells -quiet */$master]
    set buffer_master($master) [expr {$cell eq "" ? "other" : ([get_property $cell is_buffer] ? "buffer" \
      : ([get_property $cell is_inverter] ? "inverter" : "other"))}]
  }
  return $buffer_master($master)
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Delay cells from the leaf cell upstream.
proc front_cells {leaf} {
  global BALANCE_REACH
  set reach [ord::microns_to_dbu $BALANCE_REACH]
  lassign [$leaf getLocation] leaf_x leaf_y
  set cells {}
  set down [input_of $leaf]
  while {1} {
    set net [$down getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0 || [llength [signal_loads $net]] != 1} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [cell_kind [$driver getInst]] ne "buffer"} {
      break
    }
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} {
      break
    }
    lappend cells $inst
    set down [input_of $inst]
  }
  return $cells
}

# The clock stage marks its cells dont_touch, which also forbids edits here.
# The mark is taken off every leaf cell, its delay cells and their nets for
# the stage, and put back at its end, on the new delay cells too.
set released [dict create]
proc release_leaves {} {
  global block leaf_sinks released
  foreach name [array names leaf_sinks] {
    set leaf [$block findInst $name]
    foreach inst [concat [list $leaf] [front_cells $leaf]] {
      foreach {kind object} [list inst $inst net [[input_of $inst] getNet] net [[output_of $inst] getNet]] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
          $object setDoNotTouch 0
          dict set released $kind [$object getName] 1
        }
      }
    }
  }
}

proc late_arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

proc late_slew {pin} {
  return [get_property $pin slew_max_rise]
}

# Sinks of clk_core grouped by the leaf cell that drives them, in leaf_sinks,
# and the sinks of other cells in fixed_sinks.
proc find_leaves {} {
  global leaf_sinks fixed_sinks
  array unset leaf_sinks
  array set leaf_sinks {}
  set fixed_sinks {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [cell_kind [$driver getInst]] in {buffer inverter}} {
      lappend leaf_sinks([[$driver getInst] getName]) $pin
    } else {
      lappend fixed_sinks $pin
    }
  }
}

# A trim load is a clock cell whose input hangs on a spur net and whose
# output is left open. It slows the spur by its input capacitance through
# the spur buffer's output resistance, in steps of 2 to 75 ps at ss.
proc is_trim {inst} {
  return [string match clock_balance_trim_* [$inst getName]]
}

proc leaf_trims {leaf} {
  set trims {}
  foreach iterm [signal_loads [[output_of $leaf] getNet]] {
    if {[is_trim [$iterm getInst]]} {
      lappend trims [$iterm getInst]
    }
  }
  return $trims
}

# Clock inputs of the gate clones grouped by the spur buffer that drives
# them, in leaf_sinks, so that a spur is balanced as a leaf is.
proc find_spurs {} {
  global block leaf_sinks fixed_sinks
  array unset leaf_sinks
  array set leaf_sinks {}
  set fixed_sinks {}
  foreach inst [$block getInsts] {
    if {![regexp {^spur_(fe[0-9]+|centre|west|east)_[0-9]+$} [$inst getName]]} {
      continue
    }
    foreach iterm [signal_loads [[output_of $inst] getNet]] {
      if {![is_trim [$iterm getInst]]} {
        lappend leaf_sinks([$inst getName]) [sta::db_to_sta_pin $iterm]
      }
    }
  }
  if {![array size leaf_sinks]} {
    error "no spur buffer with loads"
  }
}

# Register and SRAM clock pins below each tree root, in leaf_sinks, so that
# the delay cells between a gate clone and its root, which the clock stage
# set on estimates, are balanced as a leaf's are.
proc find_roots {} {
  global block leaf_sinks fixed_sinks
  array unset leaf_sinks
  array set leaf_sinks {}
  set fixed_sinks {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_tree_[0-9]+_root_[0-9]+$} [$inst getName]]} {
      continue
    }
    set level [list [[output_of $inst] getNet]]
    set pins {}
    while {[llength $level]} {
      set next {}
      foreach net $level {
        foreach iterm [signal_loads $net] {
          set load [$iterm getInst]
          if {[cell_kind $load] eq "buffer"} {
            lappend next [[output_of $load] getNet]
          } else {
            lappend pins [sta::db_to_sta_pin $iterm]
          }
        }
      }
      set level $next
    }
    if {[llength $pins]} {
      set leaf_sinks([$inst getName]) $pins
    }
  }
  if {![array size leaf_sinks]} {
    error "no tree root with sinks"
  }
}

proc spur_spread {} {
  global leaf_sinks
  set times {}
  foreach name [array names leaf_sinks] {
    lappend times {*}[lmap pin $leaf_sinks($name) {late_arrival $pin}]
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Latest clone of the named spurs with every spur delay cell taken out.
proc spurs_floor {pattern} {
  global leaf_sinks
  set floor -1e9
  foreach name [array names leaf_sinks] {
    if {[regexp $pattern $name]} {
      set floor [expr {max($floor, [leaf_floor $name [lindex [leaf_window $name] 1]])}]
    }
  }
  if {$floor < -1e8} {
    error "no spur matches $pattern"
  }
  return $floor
}

proc chain_end {side} {
  global block
  set last NULL
  for {set stage 1} {[set inst [$block findInst pad_${side}_$stage]] ne "NULL"} {incr stage} {
    set last $inst
  }
  return $last
}

# Hangs every load of a cell on the cell's input net, and back.
proc bypass {inst} {
  set net_in [[input_of $inst] getNet]
  set net_out [[output_of $inst] getNet]
  set loads [signal_loads $net_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net_in
  }
  [input_of $inst] disconnect
  return [list $inst $net_in $net_out $loads]
}

proc restore {bypassed} {
  lassign $bypassed inst net_in net_out loads
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net_out
  }
  [input_of $inst] connect $net_in
}

proc leaf_window {name} {
  global leaf_sinks
  set times [lmap pin $leaf_sinks($name) {late_arrival $pin}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Insertion and skew over every sink of clk_core.
proc clock_figures {} {
  global leaf_sinks fixed_sinks
  set pins $fixed_sinks
  foreach name [array names leaf_sinks] {
    lappend pins {*}$leaf_sinks($name)
  }
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set time [late_arrival $pin]
    if {$time < $earliest} {
      set earliest $time
      set first $pin
    }
    if {$time > $latest} {
      set latest $time
      set last $pin
    }
  }
  return [list $latest [expr {$latest - $earliest}] [llength $pins] [get_full_name $first] [get_full_name $last]]
}

proc report_clock {stage} {
  global leaf_sinks fixed_sinks
  lassign [clock_figures] insertion skew count first last
  puts [format "balance %s: insertion %.3f ns, skew %.3f ns at ss over %d sinks, %d leaf cells, %d sinks on other cells" \
    $stage $insertion $skew $count [array size leaf_sinks] [llength $fixed_sinks]]
  puts "balance $stage: earliest $first, latest $last"
  puts [format "balance %s: func at ss setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}

# FREE SITES
# A new or widened delay cell takes the free sites nearest its leaf cell
# before it is timed, so that the timer sees the wire that it will have. Left
# to the legalizer, cells landed up to 40 um away, and leaves up to 0.2 ns
# later than predicted. The map holds the taken spans of every row; tie cells
# and new cells count a site wider on each side, and soft blockages, which
# hold leaf cells too, are free.
proc build_site_map {} {
  global block site_spans site_rows row_base row_height site_width
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]
  }]]
  set first [lindex [$block getRows] 0]
  set site_width [[$first getSite] getWidth]
  set row_height [[$first getSite] getHeight]
  set row_base [lindex $rows 0 0]
  set site_rows {}
  foreach row $rows {
    if {[lindex $row 0] != $row_base + [llength $site_rows] * $row_height} {
      error "rows are not contiguous at y [lindex $row 0]"
    }
    lappend site_rows [lrange $row 1 end]
  }
  array unset site_spans
  for {set index 0} {$index < [llength $site_rows]} {incr index} {
    set site_spans($index) {}
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
    set box [$inst getBBox]
    add_span [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      add_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach index [array names site_spans] {
    set site_spans($index) [merge_spans $site_spans($index)]
  }
}

proc add_span {x0 y0 x1 y1} {
  global site_spans site_rows row_base row_height
  set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
  set last [expr {min([llength $site_rows] - 1, ($y1 - $row_base - 1) / $row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend site_spans($index) [list $x0 $x1]
  }
}

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Nearest free place for a cell of the given width, with a free site on
# each side, in the row at y or up to three rows above or below, and within
# BALANCE_REACH. Returns {x y orient}, or nothing.
proc find_spot {x y width} {
  global site_spans site_rows row_base row_height site_width BALANCE_REACH
  set target_row [expr {round(double($y - $row_base) / $row_height)}]
  set best {}
  for {set index [expr {$target_row - 3}]} {$index <= $target_row + 3} {incr index} {
    if {$index < 0 || $index >= [llength $site_rows]} {
      continue
    }
    lassign [lindex $site_rows $index] row_x0 row_x1 orient
    set row_y [expr {$row_base + $index * $row_height}]
    set gap_start $row_x0
    foreach span [concat $site_spans($index) [list [list $row_x1 $row_x1]]] {
      lassign $span span_x0 span_x1
      set low [expr {$row_x0 + (($gap_start + $site_width - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
      set high [expr {$row_x0 + (($span_x0 - $site_width - $width - $row_x0) / $site_width) * $site_width}]
      if {$high >= $low} {
        set spot [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
        set spot [expr {min(max($spot, $low), $high)}]
        set distance [expr {abs($spot - $x) + abs($row_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $spot $row_y $orient]
        }
      }
      set gap_start [expr {max($gap_start, $span_x1)}]
    }
  }
  if {![llength $best] || [lindex $best 0] > [ord::microns_to_dbu $BALANCE_REACH]} {
    return {}
  }
  return [lrange $best 1 end]
}

proc take_spot {x y width} {
  global site_spans row_base row_height site_width
  set index [expr {($y - $row_base) / $row_height}]
  lappend site_spans($index) [list [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]
  set site_spans($index) [merge_spans $site_spans($index)]
}

# TRIAL EDITS
# An edit is a list of steps: size INST OLD NEW, place INST X Y ORIENT OLD_X
# OLD_Y OLD_ORIENT, add LEAF MASTER NAME X Y ORIENT (a delay cell right in
# front of the leaf cell), trim LEAF MASTER NAME X Y ORIENT (a trim load on
# the leaf cell's output net), untrim INST and remove INST. A trial removal only unhooks the
# cell and keeps its output net, so that the wires that stay are not lost; a
# committed one deletes both. Committed edits collect the nets whose wires
# must be laid again in touched_nets.
set touched_nets [dict create]
set removed [dict create]

proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] 1
  }
}

# The clock stage fixes its spur delay cells FIRM, which forbids moving them.
proc unfix {inst} {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
  return $inst
}

proc apply_step {step commit} {
  global block db removed
  switch [lindex $step 0] {
    size {
      lassign $step kind name old new
      [unfix [$block findInst $name]] swapMaster [$db findMaster $new]
    }
    place {
      lassign $step kind name x y orient
      set inst [unfix [$block findInst $name]]
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    add {
      lassign $step kind leaf_name master name x y orient
      set input [input_of [$block findInst $leaf_name]]
      set net [$input getNet]
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      $new_net setSigType CLOCK
      [input_of $inst] connect $net
      $input disconnect
      $input connect $new_net
      [output_of $inst] connect $new_net
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$commit} {
        touch $net
      }
    }
    trim {
      lassign $step kind leaf_name master name x y orient
      set net [[output_of [$block findInst $leaf_name]] getNet]
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      [input_of $inst] connect $net
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$commit} {
        touch $net
      }
    }
    untrim {
      set inst [$block findInst [lindex $step 1]]
      set input [input_of $inst]
      set net [$input getNet]
      $input disconnect
      if {$commit} {
        touch $net
        odb::dbInst_destroy $inst
      } else {
        dict set removed [$inst getName] $net
      }
    }
    remove {
      set inst [$block findInst [lindex $step 1]]
      set input [input_of $inst]
      set net_in [$input getNet]
      set net_out [[output_of $inst] getNet]
      set down [lindex [signal_loads $net_out] 0]
      $down disconnect
      $down connect $net_in
      if {$commit} {
        # Antenna diodes of the removed net stay on the joined one.
        foreach iterm [$net_out getITerms] {
          if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
            $iterm disconnect
            $iterm connect $net_in
          }
        }
        touch $net_in
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net_out
      } else {
        $input disconnect
        dict set removed [$inst getName] [list $down $net_in $net_out]
      }
    }
  }
}

proc undo_step {step} {
  global block db removed
  switch [lindex $step 0] {
    size {
      lassign $step kind name old new
      [$block findInst $name] swapMaster [$db findMaster $old]
    }
    place {
      lassign $step kind name x y orient old_x old_y old_orient
      set inst [$block findInst $name]
      $inst setOrient $old_orient
      $inst setLocation $old_x $old_y
    }
    add {
      lassign $step kind leaf_name master name
      set inst [$block findInst $name]
      set net [[input_of $inst] getNet]
      set new_net [[output_of $inst] getNet]
      set input [input_of [$block findInst $leaf_name]]
      $input disconnect
      $input connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $new_net
    }
    trim {
      odb::dbInst_destroy [$block findInst [lindex $step 3]]
    }
    untrim {
      set name [lindex $step 1]
      [input_of [$block findInst $name]] connect [dict get $removed $name]
      dict unset removed $name
    }
    remove {
      set name [lindex $step 1]
      lassign [dict get $removed $name] down net_in net_out
      $down disconnect
      $down connect $net_out
      [input_of [$block findInst $name]] connect $net_in
      dict unset removed $name
    }
  }
}

proc apply_edit {edit {commit 0}} {
  foreach step $edit {
    apply_step $step $commit
  }
}

proc undo_edit {edit} {
  foreach step [lreverse $edit] {
    undo_step $step
  }
}

# LEAF SEARCH
# A leaf's latest sink is predicted from its extracted value plus the change
# of the delay from the input of its first delay cell to its sinks, which the
# timer takes from the Liberty at each cell's actual load and input slew.
# The chain of single buffers above the leaf is followed up to the net that
# it shares with other leaves, and that net is left out of the change: a new
# pin on it makes the timer estimate the whole net, which would move every
# prediction by the estimate's error.
proc chain_entry {leaf} {
  set down [input_of $leaf]
  while {1} {
    set net [$down getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0 || [llength [signal_loads $net]] != 1} {
      return $down
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [cell_kind [$driver getInst]] ne "buffer"} {
      return $down
    }
    set down [input_of [$driver getInst]]
  }
}

proc leaf_delay {leaf_name} {
  global block leaf_sinks
  set leaf [$block findInst $leaf_name]
  set cells [front_cells $leaf]
  set entry [sta::db_to_sta_pin [chain_entry $leaf]]
  set latest [lindex [leaf_window $leaf_name] 1]
  set input_slew 0.0
  foreach inst [concat [list $leaf] [lrange $cells 0 end-1]] {
    set input_slew [expr {max($input_slew, [late_slew [sta::db_to_sta_pin [input_of $inst]]])}]
  }
  set slew 0.0
  foreach pin $leaf_sinks($leaf_name) {
    set slew [expr {max($slew, [late_slew $pin])}]
  }
  return [list [expr {$latest - [late_arrival $entry]}] $slew $input_slew]
}

# A leaf past the top costs four times its miss.
proc edit_cost {predicted added trims} {
  global balance_top balance_target cell_cost trim_cost
  return [expr {abs($predicted - $balance_target) + 4.0 * max(0.0, $predicted - $balance_top) \
    + $cell_cost * $added + $trim_cost * $trims}]
}

# A size edit that widens a cell moves it to the free sites nearest the
# leaf cell.
proc size_edit {inst master leaf} {
  global db
  set old [[$inst getMaster] getName]
  set width [[$db findMaster $master] getWidth]
  if {$width <= [[$inst getMaster] getWidth]} {
    return [list [list size [$inst getName] $old $master]]
  }
  lassign [$leaf getLocation] x y
  set spot [find_spot $x $y $width]
  if {![llength $spot]} {
    return {}
  }
  return [list [list size [$inst getName] $old $master] \
    [list place [$inst getName] {*}$spot {*}[$inst getLocation] [$inst getOrient]]]
}

# Edits that can be tried from the present state of one leaf. A leaf cell
# only gets narrower, so that its sinks keep their wires, and cells added in
# this search are not edited again.
proc edit_choices {leaf_name name fresh} {
  global block db BALANCE_CELLS unit_cells trim_cells
  set leaf [$block findInst $leaf_name]
  set choices {}
  set delay_cells [expr {[llength $trim_cells] ? {} : $BALANCE_CELLS}]
  set master [[$leaf getMaster] getName]
  if {$master in $unit_cells} {
    foreach other $unit_cells {
      if {$other ne $master && [[$db findMaster $other] getWidth] <= [[$leaf getMaster] getWidth]} {
        lappend choices [size_edit $leaf $other $leaf]
      }
    }
  }
  foreach inst [front_cells $leaf] {
    if {[$inst getName] in $fresh} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach other $delay_cells {
      if {$other ne $master} {
        lappend choices [size_edit $inst $other $leaf]
      }
    }
    if {[llength $delay_cells]} {
      lappend choices [list [list remove [$inst getName]]]
    }
  }
  lassign [$leaf getLocation] x y
  foreach master $delay_cells {
    set spot [find_spot $x $y [[$db findMaster $master] getWidth]]
    if {[llength $spot]} {
      lappend choices [list [list add $leaf_name $master $name {*}$spot]]
    }
  }

  # TRIM LOADS
  foreach inst [leaf_trims $leaf] {
    if {[$inst getName] in $fresh} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach other $trim_cells {
      if {$other ne $master} {
        lappend choices [size_edit $inst $other $leaf]
      }
    }
    lappend choices [list [list untrim [$inst getName]]]
  }
  set trim_name [string map {clock_balance_ clock_balance_trim_} $name]
  foreach master $trim_cells {
    set spot [find_spot $x $y [[$db findMaster $master] getWidth]]
    if {[llength $spot]} {
      lappend choices [list [list trim $leaf_name $master $trim_name {*}$spot]]
    }
  }
  return [lsearch -all -inline -not -exact $choices {}]
}

# Greedy search: the best single edit is kept while it lowers the cost by 5
# ps or more, and the sites that it takes are reserved. Returns the edits and the predicted
# latest sink; the leaf is left as found.
proc plan_leaf {leaf_name latest} {
  global block db BALANCE_STEPS balance_cell_count input_slew_limit sink_slew_limit
  lassign [leaf_delay $leaf_name] base_delay base_slew base_input_slew
  # A unit already over a bound may keep its slew within 5 ps, since the
  # timer moves it by a picosecond on any edit: with no margin, no edit of a
  # long spur (0.375 ns at its clones) was ever taken. The cells in front of
  # the sinks have a bound of their own, since a spur buffer whose delay cell
  # goes sees the slew of its tap driver's net (0.42 ns in run 35).
  set slew_bound [expr {max($sink_slew_limit, $base_slew + 0.005)}]
  set input_bound [expr {max($input_slew_limit, $base_input_slew + 0.005)}]
  set edits {}
  set fresh {}
  set added 0
  set trims 0
  set predicted $latest
  set cost [edit_cost $predicted 0 0]
  for {set step 0} {$step < $BALANCE_STEPS} {incr step} {
    set name [format "clock_balance_%d" [expr {$balance_cell_count + [llength $fresh] + 1}]]
    set best {}
    foreach edit [edit_choices $leaf_name $name $fresh] {
      apply_edit $edit
      lassign [leaf_delay $leaf_name] delay slew input_slew
      undo_edit $edit
      if {$slew > $slew_bound || $input_slew > $input_bound} {
        continue
      }
      set try_added [expr {$added + ([lindex $edit 0 0] eq "add")}]
      set try_trims [expr {$trims + ([lindex $edit 0 0] eq "trim")}]
      set try_predicted [expr {$latest + $delay - $base_delay}]
      set try_cost [edit_cost $try_predicted $try_added $try_trims]
      if {![llength $best] || $try_cost < [lindex $best 0]} {
        set best [list $try_cost $edit $try_predicted]
      }
    }
    if {![llength $best] || [lindex $best 0] > $cost - 0.005} {
      break
    }
    lassign $best cost edit predicted
    apply_edit $edit
    lappend edits $edit
    foreach item $edit {
      switch [lindex $item 0] {
        add - trim {
          lassign $item kind leaf master new_name x y
          take_spot $x $y [[$db findMaster $master] getWidth]
          lappend fresh $new_name
          incr [expr {$kind eq "add" ? "added" : "trims"}]
        }
        place {
          lassign $item kind inst_name x y
          take_spot $x $y [[[$block findInst $inst_name] getMaster] getWidth]
        }
      }
    }
  }
  foreach edit [lreverse $edits] {
    undo_edit $edit
  }
  return [list $edits $predicted [llength $fresh]]
}

# Latest sink of a leaf with every delay cell in front and every trim load
# taken out.
proc leaf_floor {leaf_name latest} {
  global block
  set leaf [$block findInst $leaf_name]
  set edit [concat [lmap inst [front_cells $leaf] {list remove [$inst getName]}] \
    [lmap inst [leaf_trims $leaf] {list untrim [$inst getName]}]]
  if {![llength $edit]} {
    return $latest
  }
  lassign [leaf_delay $leaf_name] base_delay
  apply_edit $edit
  lassign [leaf_delay $leaf_name] delay
  undo_edit $edit
  return [expr {$latest + $delay - $base_delay}]
}

# DETAILED ROUTE AND CHECK
proc route_in_detail {} {
  global MIN_ROUTING_LAYER MAX_ROUTING_LAYER REPORTS_DIR drc_count
  detailed_route \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $REPORTS_DIR/balance_drc.rpt \
    -droute_end_iter 64 \
    -or_seed 1 \
    -bridge_antennas \
    -verbose 1
  drt::check_drc -output_file $REPORTS_DIR/balance_check_drc.rpt
  set drc_count 0
  set channel [open $REPORTS_DIR/balance_check_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match -nocase "*violation type*" $line]} {
      incr drc_count
    }
  }
  close $channel
  if {$drc_count == 0 && [file size $REPORTS_DIR/balance_check_drc.rpt] > 0} {
    error "cannot count the violations in $REPORTS_DIR/balance_check_drc.rpt"
  }
  if {$drc_count > 0} {
    puts "balance route: $drc_count detailed route violations"
    error "the router left $drc_count violations, see $REPORTS_DIR/balance_check_drc.rpt"
  }
}

# BEFORE
find_leaves
release_leaves
report_clock before
array set first_window {}
foreach name [array names leaf_sinks] {
  set first_window($name) [leaf_window $name]
}
array set leaf_edits {}
set balance_cell_count 0
set drc_count 0
set routed 0

# EDIT ROUNDS
# Every cell's master and place before a round's edits, and the router's
# incremental mode for them.
proc edits_begin {} {
  global block
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [[$inst getMaster] getWidth]]
  }
  global_route -start_incremental
  return $before
}

# Legalizes the new and changed cells, routes their nets again and extracts.
proc edits_end {label before new_cells} {
  global block touched_nets routed MAX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
  # LEGALIZATION
  # The edits placed every new and grown cell on free sites, so the
  # legalizer should find nothing to move. All other cells are locked, and
  # new and grown cells keep a free site on each side, as in the ECO,
  # because sky130 breaks npc.2 on some abutments.
  set locked {}
  set padded $new_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master x y width
    if {$master eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {[[$inst getMaster] getWidth] > $width} {
      lappend padded $name
    }
  }
  join_fences
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # A grown cell can fill the free site beside a cell of an earlier round
  # without overlapping it, so it stays, and that cell's padding check fails.
  # As in the ECO, the layout is then legalized again with every cell free.
  if {[catch {check_placement} message]} {
    puts "balance $label: the placement check failed with the unchanged cells locked ($message), legalized again with every cell free"
    detailed_placement
  }
  check_placement

  # INCREMENTAL ROUTE
  # The wires of every net on a new, resized or moved cell, and of the nets
  # that lost or gained a delay cell, are taken up.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        touch $net
      }
    }
  }
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "balance $label: [dict size $touched_nets] nets to route again"
  set touched_nets [dict create]
  global_route -end_incremental
  set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
  route_in_detail
  set routed 1

  # Parasitics read under no name replace the present ones: within one
  # session the timer keeps the first that read_spef gave under a name.
  extract_openroad
  read_spef $::RESULTS_DIR/balance_max.spef
}

# Each round measures every unit (a leaf cell, or a spur buffer with its
# clones) on the present extraction, sets the top to the latest sink that no
# edit can bring earlier and the target a slack below it, and moves every
# unit that lands more than the window before the top, or after it, as near
# the target as its edits reach. The changed nets are routed before the next
# measurement.
proc balance_rounds {kind finder rounds band slack} {
  global block db leaf_sinks fixed_sinks leaf_edits balance_top balance_target balance_cell_count
  global touched_nets routed MAX_RULES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
  for {set round 1} {$round <= $rounds} {incr round} {
    set windows [dict create]
    foreach name [lsort -dictionary [array names leaf_sinks]] {
      dict set windows $name [leaf_window $name]
    }
    set balance_top -1e9
    foreach pin $fixed_sinks {
      set time [late_arrival $pin]
      if {$time > $balance_top} {
        set balance_top $time
        set top_name [get_full_name $pin]
      }
    }
    dict for {name window} $windows {
      set time [leaf_floor $name [lindex $window 1]]
      if {$time > $balance_top} {
        set balance_top $time
        set top_name $name
      }
    }
    set balance_target [expr {$balance_top - $slack}]

    # PLANS
    build_site_map
    set plans {}
    set early 0
    set late 0
    dict for {name window} $windows {
      set latest [lindex $window 1]
      if {$latest >= $balance_top - $band && $latest <= $balance_top + 0.001} {
        continue
      }
      incr [expr {$latest < $balance_top ? "early" : "late"}]
      lassign [plan_leaf $name $latest] edits predicted added
      if {[llength $edits]} {
        lappend plans $name $edits $latest $predicted
        incr balance_cell_count $added
      }
    }
    puts [format "balance %s round %d: top %.3f ns (%s), target %.3f ns, %d early and %d late, %d to change" \
      $kind $round $balance_top $top_name $balance_target $early $late [expr {[llength $plans] / 4}]]
    if {![llength $plans]} {
      break
    }

    # EDITS
    set before [edits_begin]
    set new_cells {}
    array set kinds {size 0 add 0 remove 0 trim 0 untrim 0}
    foreach {name edits latest predicted} $plans {
      set words {}
      foreach edit $edits {
        apply_edit $edit 1
        set step [lindex $edit 0]
        incr kinds([lindex $step 0])
        switch [lindex $step 0] {
          size {
            lappend words [format "%s %s" [lindex $step 1] [regsub {^sky130_fd_sc_hd__} [lindex $step 3] {}]]
          }
          add {
            lappend new_cells [lindex $step 3]
            lappend words [format "+%s" [regsub {^sky130_fd_sc_hd__} [lindex $step 2] {}]]
          }
          trim {
            lappend new_cells [lindex $step 3]
            lappend words [format "trim %s" [regsub {^sky130_fd_sc_hd__} [lindex $step 2] {}]]
          }
          untrim {
            lappend words [format "-%s" [lindex $step 1]]
          }
          remove {
            lappend words [format "-%s" [lindex $step 1]]
          }
        }
      }
      lappend leaf_edits($name) [format "%s round %d %.3f to %.3f ns: %s" $kind $round $latest $predicted [join $words ", "]]
    }
    puts "balance $kind round $round: $kinds(add) delay cells added, $kinds(remove) removed, $kinds(size) cells resized, $kinds(trim) trim loads added, $kinds(untrim) removed"

    edits_end "$kind round $round" $before $new_cells
    $finder
    release_leaves

    # PREDICTIONS
    set misses {}
    foreach {name edits latest predicted} $plans {
      lappend misses [list [expr {[lindex [leaf_window $name] 1] - $predicted}] $name]
    }
    set misses [lsort -real -index 0 $misses]
    set mean [expr {[tcl::mathop::+ {*}[lmap miss $misses {lindex $miss 0}]] / [llength $misses]}]
    lassign [lindex $misses 0] low low_name
    lassign [lindex $misses end] high high_name
    puts [format "balance %s round %d: routed minus predicted latest sink over %d units: mean %+.3f ns, %+.3f (%s) to %+.3f ns (%s)" \
      $kind $round [llength $misses] $mean $low $low_name $high $high_name]
  }
}

# SPURS
# The clock stage set the spur delay cells on placement estimates, which left
# the gate clones of run 31 0.58 ns apart at ss once routed. The spurs are
# brought together on the extraction first, mainly by resizing or removing
# those cells, since every added cell counts as SPUR_BALANCE_CELL_COST of
# miss.
find_spurs
release_leaves
lassign [spur_spread] earliest latest count
puts [format "balance spurs before: %d clone clock pins from %.3f to %.3f ns, spread %.3f ns at ss" \
  $count $earliest $latest [expr {$latest - $earliest}]]

# PAD CHAINS
# The clock stage tuned the chains of the centre and the branch points on
# estimates, which read the long branch and tap runs slower than the
# extraction, so a chain can hold its clones after the latest front-end
# clone and set the top for every spur (run 33: 2.77 ns at the centre tap
# drivers against 2.48 to 2.61 ns at the front-end ones). The last cell of
# each chain is taken out or resized where that brings the latest clone of
# its tap, without spur delay cells, nearest the latest front-end one
# without coming after it by more than 0.02 ns. The spurs are balanced once
# before, since taking out their delay cells loads the tap drivers (the top
# moved up by 0.06 ns in run 35), and again after.

# A chain's floor past the front end's by more than 0.02 ns costs four times
# as much as one before it. A chain is only made faster: slowing one down to
# the front end's floor raised run 44's top by 0.03 ns and saved no cell.
proc chain_cost {floor front} {
  set over [expr {$floor - $front - 0.02}]
  return [expr {$over > 0 ? 4.0 * $over : abs($floor - $front)}]
}

proc trim_chains {} {
  global block db released PAD_TRIM_CELLS
  set front_floor [spurs_floor {^spur_fe[0-9]+_}]
  set chain_edits {}
  foreach side {centre west east} {
    set last [chain_end $side]
    if {$last eq "NULL"} {
      continue
    }
    set objects [list inst $last net [[input_of $last] getNet] net [[output_of $last] getNet]]
    foreach iterm [signal_loads [[output_of $last] getNet]] {
      lappend objects inst [$iterm getInst]
    }
    foreach {kind object} $objects {
      if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        dict set released $kind [$object getName] 1
      }
    }
    set pattern "^spur_${side}_"
    set floor [spurs_floor $pattern]
    set best [list [chain_cost $floor $front_floor] keep $floor]
    set bypassed [bypass $last]
    set trial [spurs_floor $pattern]
    restore $bypassed
    if {$trial < $floor && [chain_cost $trial $front_floor] < [lindex $best 0] - 0.01} {
      set best [list [chain_cost $trial $front_floor] remove $trial]
    }
    set master [[$last getMaster] getName]
    foreach other $PAD_TRIM_CELLS {
      if {$other eq $master} {
        continue
      }
      [unfix $last] swapMaster [$db findMaster $other]
      set trial [spurs_floor $pattern]
      $last swapMaster [$db findMaster $master]
      if {$trial < $floor && [chain_cost $trial $front_floor] < [lindex $best 0] - 0.01} {
        set best [list [chain_cost $trial $front_floor] $other $trial]
      }
    }
    puts [format "balance chain %s: latest clone without spur cells %.3f ns, front end %.3f ns, %s %s to %.3f ns" \
      $side $floor $front_floor [lindex $best 1] [$last getName] [lindex $best 2]]
    if {[lindex $best 1] ne "keep"} {
      lappend chain_edits $last [lindex $best 1]
    }
  }
  if {[llength $chain_edits]} {
    set before [edits_begin]
    foreach {inst change} $chain_edits {
      if {$change eq "remove"} {
        lassign [bypass $inst] inst net_in net_out
        touch $net_in
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net_out
      } else {
        [unfix $inst] swapMaster [$db findMaster $change]
      }
    }
    edits_end chain $before {}
    find_spurs
    release_leaves
  }
  return [llength $chain_edits]
}

set leaf_reach $BALANCE_REACH
set BALANCE_REACH $SPUR_BALANCE_REACH
release_leaves
set unit_cells $SPUR_BALANCE_CELLS
set cell_cost $SPUR_BALANCE_CELL_COST
set trim_cells {}
set trim_cost $SPUR_TRIM_COST
set sink_slew_limit $BALANCE_MAX_SLEW
set input_slew_limit $SPUR_BALANCE_INPUT_SLEW
balance_rounds spur find_spurs $SPUR_BALANCE_ROUNDS $SPUR_BALANCE_WINDOW $SPUR_BALANCE_SLACK
if {[trim_chains]} {
  balance_rounds spur find_spurs $SPUR_BALANCE_ROUNDS $SPUR_BALANCE_WINDOW $SPUR_BALANCE_SLACK
}

# TRIM LOADS
find_spurs
release_leaves
set unit_cells {}
set trim_cells $SPUR_TRIM_LOADS
set sink_slew_limit $SPUR_TRIM_MAX_SLEW
balance_rounds trim find_spurs $SPUR_TRIM_ROUNDS $SPUR_TRIM_WINDOW $SPUR_TRIM_SLACK
set trim_count 0
foreach inst [$block getInsts] {
  if {[is_trim $inst]} {
    incr trim_count
  }
}
puts "balance trim: $trim_count trim loads on spur nets"
find_spurs
lassign [spur_spread] earliest latest count
puts [format "balance spurs after: %d clone clock pins from %.3f to %.3f ns, spread %.3f ns at ss" \
  $count $earliest $latest [expr {$latest - $earliest}]]

# TREES
# The clock stage brought each tree to a common latest sink by delay cells
# below its gate clone, on estimates. Such a cell on the latest path of run
# 33 (0.35 ns) set the block's insertion, so the trees are balanced again on
# the extraction, with those cells as their front cells.
set BALANCE_REACH $TREE_BALANCE_REACH
find_roots
release_leaves
set unit_cells $TREE_BALANCE_CELLS
set cell_cost $TREE_BALANCE_CELL_COST
set trim_cells {}
set sink_slew_limit $BALANCE_MAX_SLEW
set input_slew_limit $SPUR_BALANCE_INPUT_SLEW
balance_rounds tree find_roots $TREE_BALANCE_ROUNDS $TREE_BALANCE_WINDOW $TREE_BALANCE_SLACK

# LEAVES
set BALANCE_REACH $leaf_reach
find_leaves
release_leaves
set unit_cells $BALANCE_LEAF_CELLS
set cell_cost $BALANCE_CELL_COST
set trim_cells {}
set sink_slew_limit $BALANCE_MAX_SLEW
set input_slew_limit $BALANCE_MAX_SLEW
balance_rounds leaf find_leaves $BALANCE_ROUNDS $BALANCE_WINDOW $BALANCE_SLACK

# DONT_TOUCH
foreach {kind names} $released {
  foreach name [dict keys $names] {
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object ne "NULL"} {
      $object setDoNotTouch 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match clock_balance_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# ANTENNAS
# The router's own repair covers the new wires. Where it leaves a violation,
# the route stage's repair runs and the nets are routed again.
if {$routed} {
  set antenna_count [check_antennas -report_file $REPORTS_DIR/balance_antennas.rpt]
  if {$antenna_count > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
    set diodes [repair_antennas sky130_fd_sc_hd__diode_2 -diode_only]
    puts "balance route: $antenna_count antenna violations repaired with $diodes diodes"
    check_placement
    route_in_detail
    set antenna_count [check_antennas -report_file $REPORTS_DIR/balance_antennas.rpt]
    extract_openroad
    read_spef $RESULTS_DIR/balance_max.spef
  }
  puts "balance route: $antenna_count antenna violations, $drc_count detailed route violations"
} else {
  puts "balance route: no leaf changed, the routed layout stands"
}

# AFTER
report_clock after
set report [open $REPORTS_DIR/balance_leaves.rpt w]
puts $report [format "%-34s %19s %19s" "" "before, ns" "after, ns"]
puts $report [format "%-28s %5s %9s %9s %9s %9s  %s" leaf sinks earliest latest earliest latest edits]
foreach name [lsort -dictionary [array names leaf_sinks]] {
  lassign $first_window($name) first_early first_late
  lassign [leaf_window $name] earliest latest
  set text [expr {[info exists leaf_edits($name)] ? [join $leaf_edits($name) "; "] : ""}]
  puts $report [format "%-28s %5d %9.3f %9.3f %9.3f %9.3f  %s" $name [llength $leaf_sinks($name)] \
    $first_early $first_late $earliest $latest $text]
}
close $report

# RESULTS
write_db $RESULTS_DIR/5_balance.odb
write_def $RESULTS_DIR/5_balance.def
