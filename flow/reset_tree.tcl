proc is_reset_pin {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {RESET_B SET_B}
                && [regexp {^sky130_fd_sc_hd__s?df} [[[$iterm getInst] getMaster] getName]]}]
}

proc is_plain_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driving_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads below a net through any buffers on it, with the buffers passed.
# Inverters stop the walk, because removing them would flip the reset.
proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  set nets {}
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach net $level {
      lappend nets $net
      if {[llength [$net getBTerms]]} {
        error "[$net getName] below the reset driver reaches a port"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_plain_buffer $inst]} {
          lappend buffers $inst
          lappend next [[$inst findITerm X] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set level $next
  }
  return [list $loads $buffers [lrange $nets 1 end]]
}

# RESET NET
# The net that drives the reset pins after a synchronizer is the one whose
# driver is a cell of the synchronizer or takes its output, which for the
# core reset is the test-mode bypass mux below the last stage.
proc synchronizer_net {synchronizer} {
  set block [ord::get_db_block]
  set pattern "^[string map {. \\.} $synchronizer]\[./\]"
  array set pins_of {}
  foreach inst [$block getInsts] {
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![is_reset_pin $iterm]} {
        continue
      }
      set net [$iterm getNet]
      while {1} {
        set driver [driving_iterm $net]
        if {$driver eq "NULL" || ![is_plain_buffer [$driver getInst]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      incr pins_of($net)
    }
  }
  set best NULL
  set best_pins 0
  foreach net [array names pins_of] {
    set driver [driving_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set fed [regexp $pattern [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set source [driving_iterm [$iterm getNet]]
        if {$source ne "NULL" && [regexp $pattern [[$source getInst] getName]]} {
          set fed 1
        }
      }
    }
    if {$fed && $pins_of($net) > $best_pins} {
      set best $net
      set best_pins $pins_of($net)
    }
  }
  if {$best eq "NULL"} {
    error "no reset net below $synchronizer"
  }
  return $best
}

# GROUPING
# Items are {object x y}. A set is cut across its longer side, in proportion
# to the groups that each part needs, until each part holds at most fanout
# items within span.
proc split_by_location {items fanout span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count == 1 || ($count <= $fanout && max($width, $height) <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {max(2, ($count + $fanout - 1) / $fanout)}]
  set cut [expr {max(1, ($groups / 2) * $count / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $fanout $span] \
                 [split_by_location [lrange $sorted $cut end] $fanout $span]]
}

# One tree cell, placed at the middle of its loads, driving them through a
# net of its own. Returns the item of its input.
proc reset_tree_cell {master name loads} {
  upvar #0 reset_tree_places places
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  set x 0
  set y 0
  foreach load $loads {
    lassign $load iterm load_x load_y
    $iterm connect $net
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  set x [expr {$x / $count - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y / $count}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set places($name) [list $x $y]
  return [concat [list [$inst findITerm A]] [inst_centre $inst]]
}

# SIZING
# A cell whose loads see a slew over the limit at the slow corner takes the
# next larger cell of its family (buf_8 to buf_12, mux2_1 to mux2_2), for a
# few rounds. The driver is sized with the tree.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
  }
  return $worst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] drives no net"
}

proc next_larger_master {inst} {
  global DONT_USE_CELLS
  if {![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string first $family $name] != 0 || ![regexp {^[0-9]+$} [string range $name [string length $family] end] other]} {
        continue
      }
      set banned 0
      foreach pattern $DONT_USE_CELLS {
        set banned [expr {$banned || [string match $pattern $name]}]
      }
      if {!$banned && $other > $size && ($best eq "" || $other < $best_size)} {
        set best $name
        set best_size $other
      }
    }
  }
  return $best
}

proc size_reset_tree {cells max_slew} {
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach inst $cells {
      if {[worst_load_slew [[output_iterm $inst] getNet]] <= $max_slew} {
        continue
      }
      set larger [next_larger_master $inst]
      if {$larger ne ""} {
        replace_cell [$inst getName] $larger
        incr changed
      }
    }
    if {!$changed} {
      break
    }
  }
  estimate_parasitics -placement
}

proc latest_arrival_at {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc short_master {inst} {
  return [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
}

# TREE
# The buffers that timing-driven placement put on the net are taken out
# first, so that the tree starts from the bare loads. Levels are built from
# the leaves up by RESET_TREE_LEVELS (fanout, span in um and first cell of
# each level) until RESET_ROOT_FANOUT cells or fewer are left, and the roots
# stand beside the driver. A group of one above the leaves gets no cell of
# its own.
proc build_reset_tree {synchronizer name} {
  global RESET_TREE_LEVELS RESET_ROOT_FANOUT RESET_ROOT_CELL RESET_MAX_SLEW
  upvar #0 reset_tree_levels tree_levels reset_tree_places places
  set net [synchronizer_net $synchronizer]
  set driver [[driving_iterm $net] getInst]
  lassign [loads_through_buffers $net] loads buffers nets
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach below $nets {
    odb::dbNet_destroy $below
  }
  set reset_pins 0
  foreach iterm $loads {
    incr reset_pins [is_reset_pin $iterm]
  }
  puts [format "reset tree %s: net %s from %s (%s), %d loads, %d of them reset pins, %d buffers taken out" \
    $name [$net getName] [$driver getName] [short_master $driver] [llength $loads] $reset_pins [llength $buffers]]

  # LEVELS
  set items [lmap iterm $loads {concat [list $iterm] [inst_centre [$iterm getInst]]}]
  set tree_levels($name) {}
  set level_names {}
  set index 0
  foreach {fanout span master} $RESET_TREE_LEVELS {
    if {$index > 0 && [llength $items] <= $RESET_ROOT_FANOUT} {
      break
    }
    set level_name [lindex {leaf mid branch trunk} $index]
    if {$level_name eq ""} {
      set level_name level$index
    }
    set cells {}
    set next {}
    foreach group [split_by_location $items $fanout [ord::microns_to_dbu $span]] {
      if {$index > 0 && [llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set item [reset_tree_cell $master ${name}_${level_name}_[expr {[llength $cells] + 1}] $group]
      lappend next $item
      lappend cells [[lindex $item 0] getInst]
    }
    lappend tree_levels($name) $cells
    lappend level_names $level_name
    set items $next
    incr index
  }

  # ROOTS
  lassign [$driver getLocation] driver_x driver_y
  set roots {}
  foreach group [split_by_location $items $RESET_ROOT_FANOUT [ord::microns_to_dbu 1e6]] {
    set item [reset_tree_cell $RESET_ROOT_CELL ${name}_root_[expr {[llength $roots] + 1}] $group]
    set root [[lindex $item 0] getInst]
    $root setLocation $driver_x $driver_y
    set places([$root getName]) [list $driver_x $driver_y]
    [lindex $item 0] connect $net
    lappend roots $root
  }
  lappend tree_levels($name) $roots
  lappend level_names root

  # PLACES BETWEEN DRIVER AND LOADS
  # Above the mids, each cell moves, from the roots down, to the middle of
  # the box around its driver and its loads, in a few rounds, so that the
  # wires from the driver to the far leaves come in even hops. Left at the
  # middle of its loads, a trunk cell got a wire of 1,350 um from the root
  # and short ones below.
  for {set round 0} {$round < 4} {incr round} {
    foreach inst [concat {*}[lrange [lreverse $tree_levels($name)] 1 end-2]] {
      set points [list [inst_centre [[driving_iterm [[$inst findITerm A] getNet]] getInst]]]
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend points [inst_centre [$iterm getInst]]
        }
      }
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [[$inst getMaster] getWidth] / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      $inst setLocation $x $y
      set places([$inst getName]) [list $x $y]
    }
  }

  # SIZES AND DONT TOUCH
  # The driver is held too, because a later downsizing of it would slow the
  # roots' inputs.
  set cells [concat {*}$tree_levels($name)]
  size_reset_tree [concat [list $driver] $cells] $RESET_MAX_SLEW
  set_dont_touch [get_cells [lmap inst [concat [list $driver] $cells] {$inst getName}]]
  set_dont_touch [get_nets [concat [list [$net getName]] [lmap inst $cells {[[$inst findITerm X] getNet] getName}]]]

  # FIGURES
  puts [format "reset tree %s driver: %s, worst load slew %.3f ns" $name [short_master $driver] [worst_load_slew $net]]
  foreach level [lreverse $tree_levels($name)] level_name [lreverse $level_names] {
    set slew 0.0
    set widest 0
    array unset masters
    foreach inst $level {
      set out [[$inst findITerm X] getNet]
      set slew [expr {max($slew, [worst_load_slew $out])}]
      set widest [expr {max($widest, [llength [$out getITerms]] - 1)}]
      incr masters([short_master $inst])
    }
    set mix [join [lmap master [lsort -dictionary [array names masters]] {format "%d %s" $masters($master) $master}] ", "]
    puts [format "reset tree %s %s: %d cells (%s), up to %d loads, worst load slew %.3f ns" \
      $name $level_name [llength $level] $mix $widest $slew]
  }
  set start [latest_arrival_at [output_iterm $driver]]
  set latest 0.0
  set earliest 1e9
  foreach iterm $loads {
    set arrival [latest_arrival_at $iterm]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  puts [format "reset tree %s: %d cells in %d levels, %.3f to %.3f ns from the driver output to the loads at ss" \
    $name [llength $cells] [llength $tree_levels($name)] [expr {$earliest - $start}] [expr {$latest - $start}]]
}

# PLACES
# After legalization, how far each level moved from where it was put.
proc report_reset_tree_places {name} {
  upvar #0 reset_tree_levels tree_levels reset_tree_places places
  set block [ord::get_db_block]
  set moved_cells 0
  set worst 0.0
  set worst_name ""
  set total 0.0
  set count 0
  foreach level $tree_levels($name) {
    foreach inst $level {
      lassign $places([$inst getName]) x y
      lassign [$inst getLocation] placed_x placed_y
      set distance [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
      set total [expr {$total + $distance}]
      incr count
      if {$distance > $worst} {
        set worst $distance
        set worst_name [$inst getName]
      }
      if {$distance > 20} {
        incr moved_cells
      }
    }
  }
  puts [format "reset tree %s places: %d cells, mean move %.1f um, %d moved over 20 um, worst %.1f um (%s)" \
    $name $count [expr {$total / max(1, $count)}] $moved_cells $worst $worst_name]
}
