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

# Buffers spaced evenly from one point to the next, the first on the start
# point, so that each drives the wire ahead of it.
proc trunk_run {name x0 y0 x1 y1 stages input} {
  global TRUNK_BUFFER
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set net [trunk_cell $TRUNK_BUFFER ${name}_[expr {$stage + 1}] $x $y $net]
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
# the centre or to a wing by its place, as a local gate or a free register.
array set gate_pin {}
foreach {gate_name fraction} $GATE_TAPS {
  set gate_pin($gate_name) [[find_gate $gate_name] findITerm CLK]
}
set gate_pins [lmap {name fraction} $GATE_TAPS {set gate_pin($name)}]
array set free_sinks {west {} centre {} east {}}
array set local_gates {west {} centre {} east {}}
set ring_mux [cell_named u_clk_mux_ring.* *mux2*]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || $iterm in $gate_pins || [$iterm getInst] eq $ring_mux} {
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
# cell of its free branch and the local gates of its side, which are moved to
# the tap, so that every gate of the block starts its tree at one arrival.
set padded {
  centre u_gate_cmp      centre_net
  west   u_gate_bwr_west west_net
  east   u_gate_bwr_east east_net
}
array set pad_x [list centre $middle west $branch_west east $branch_east]
array set pad_stages [list centre $PAD_STAGES_CENTRE west $PAD_STAGES_BRANCH east $PAD_STAGES_BRANCH]
array set pad_cells {}

proc build_pad {side} {
  global padded pad_x pad_stages pad_cells trunk_y PAD_CELL gate_pin free_root local_gates trunk_cells trunk_nets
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
  foreach iterm $local_gates($side) {
    $iterm connect $net
  }
}

proc remove_pad {side} {
  global pad_cells gate_pin padded free_root local_gates trunk_cells trunk_nets
  foreach {name gate source} $padded {
    if {$name eq $side} {
      break
    }
  }
  $gate_pin($gate) disconnect
  [$free_root($side) findITerm A] disconnect
  foreach iterm $local_gates($side) {
    $iterm disconnect
  }
  foreach inst $pad_cells($side) {
    set net [[$inst findITerm X] getNet]
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set pad_cells($side) {}
}

# FREE BRANCH ROOTS AND LOCAL GATES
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
foreach side {west centre east} {
  set free_root($side) [root_cell free_root_$side $pad_x($side) $trunk_y $free_sinks($side)]
  set free_net($side) [output_net $free_root($side)]
  foreach iterm $local_gates($side) {
    fix_on_row [$iterm getInst] $pad_x($side) [expr {$trunk_y + 2.72}]
  }
  puts "free branch $side: [llength $free_sinks($side)] sinks, [llength $local_gates($side)] local gates at the tap"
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
  if {[regexp {\([a-z_]+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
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
# PAD TRIM
# The first cell of each chain takes the size that brings its gate nearest
# the front-end gates, since a whole cell is a step of about 0.3 ns.
estimate_parasitics -placement
set target [front_end_mean $slow_scene]
foreach {side gate source} $padded {
  if {$pad_stages($side) == 0} {
    continue
  }
  set first [lindex $pad_cells($side) 0]
  set best [[$first getMaster] getName]
  set best_error [expr {abs([gate_arrival $gate $slow_scene] - $target)}]
  foreach master $PAD_TRIM_CELLS {
    $first swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set error [expr {abs([gate_arrival $gate $slow_scene] - $target)}]
    if {$error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  $first swapMaster [$db findMaster $best]
  # A wider cell would overlap its fixed neighbour, so it takes the nearest
  # free sites again.
  lassign [$first getLocation] first_x first_y
  fix_on_row $first [ord::dbu_to_microns $first_x] [ord::dbu_to_microns $first_y]
  puts [format "pad %s: first cell %s, gate %.3f ns from the front-end gates" $side $best $best_error]
}

# RING CLOCK
# The ring clock mux stands at the west end beside the clk_ring pin. In shift
# its scan input is the core root clock, which is taken from the west branch
# point and delayed near the mux, so that the ring flip-flops shift at the
# core's leaf arrival.
set ring_net [output_net $ring_mux]
set ring_scan_pin [$ring_mux findITerm A1]
set ring_x [ord::dbu_to_microns [lindex [$ring_mux getLocation] 0]]
set ring_y [ord::dbu_to_microns [lindex [$ring_mux getLocation] 1]]
set ring_pad_cells {}
set ring_feed_net NULL
if {[$ring_scan_pin getNet] eq "NULL"} {
  # From the west branch point along the read channel, then south in the
  # gap beside the banks. Taken at the fe0 tap, the ring landed 0.5 ns after
  # the core leaves with no delay cell at all.
  set ring_feed_net [trunk_run ring_feed_west $branch_west $trunk_y [expr {$core_x0 + 20}] $trunk_y 1 $west_net]
  set ring_feed_net [trunk_run ring_feed_south [expr {$core_x0 + 20}] $trunk_y $ring_x $ring_y $RING_FEED_SOUTH_STAGES $ring_feed_net]
}

proc build_ring_pad {stages} {
  global ring_pad_cells ring_feed_net ring_scan_pin ring_x ring_y PAD_CELL trunk_cells
  set net $ring_feed_net
  set first [llength $trunk_cells]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [trunk_cell $PAD_CELL pad_ring_$stage $ring_x [expr {$ring_y + 2.72}] $net]
  }
  set ring_pad_cells [lrange $trunk_cells $first end]
  $ring_scan_pin connect $net
}

proc remove_ring_pad {} {
  global ring_pad_cells ring_scan_pin trunk_cells trunk_nets
  $ring_scan_pin disconnect
  foreach inst $ring_pad_cells {
    set net [[$inst findITerm X] getNet]
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set ring_pad_cells {}
}

set ring_stages $RING_PAD_STAGES
if {$ring_feed_net ne "NULL"} {
  build_ring_pad $ring_stages
} else {
  puts "WARNING: the scan input of the ring clock mux is not the core root clock, so the ring is not padded"
}

# CLOCK TREES
# Below every clock gate and free branch root of clk_core, and below the ring
# mux, the tree is built here in three levels: leaf cells each drive up to
# TREE_LEAF_FANOUT sinks, middle cells up to TREE_MID_FANOUT leaf cells, each
# within its span, and root cells beside the gate up to TREE_ROOT_FANOUT
# middle cells. Sinks and cells are grouped by halving the set along its
# longer side, until each group is small and close enough. A level costs
# about 0.45 ns at the slow corner, and the tree builder's own trees of seven
# to eleven levels of two-way branches ended up to 3.7 ns below their gates.
# Root cells stand at the gate, so that the long wires to the middle cells are
# shared out among them.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc halve {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count == 1 || ($count <= $limit && max($width, $height) <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set split [expr {max(1, (($groups / 2) * $count) / $groups)}]
  return [concat [halve [lrange $sorted 0 [expr {$split - 1}]] $limit $span] [halve [lrange $sorted $split end] $limit $span]]
}

# Places one new cell at the middle of its loads and connects them to it.
proc tree_cell {master name loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  set x 0
  set y 0
  foreach load $loads {
    lassign $load iterm load_x load_y
    $iterm disconnect
    $iterm connect $net
    incr x $load_x
    incr y $load_y
  }
  set count [llength $loads]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return [concat [list [$inst findITerm A]] [centre_of $inst]]
}

proc build_tree {net name} {
  global TREE_CELL TREE_LEAF_FANOUT TREE_LEAF_SPAN TREE_MID_FANOUT TREE_MID_SPAN TREE_ROOT_FANOUT
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [concat [list $iterm] [centre_of [$iterm getInst]]]
    } else {
      set driver [$iterm getInst]
    }
  }
  lassign [$driver getLocation] driver_x driver_y

  # A small tree drops the levels that it does not need: up to
  # TREE_LEAF_FANOUT sinks hang on one leaf cell beside the gate, and up to
  # TREE_MID_FANOUT leaf cells on the root cells.
  set leaves {}
  set middles {}
  set roots {}
  if {[llength [halve $sinks $TREE_LEAF_FANOUT [ord::microns_to_dbu $TREE_LEAF_SPAN]]] == 1} {
    set groups [list $sinks]
    set root_name ${name}_leaf
  } else {
    foreach group [halve $sinks $TREE_LEAF_FANOUT [ord::microns_to_dbu $TREE_LEAF_SPAN]] {
      lappend leaves [tree_cell $TREE_CELL ${name}_leaf_[expr {[llength $leaves] + 1}] $group]
    }
    set middles $leaves
    if {[llength $leaves] > $TREE_MID_FANOUT} {
      set middles {}
      foreach group [halve $leaves $TREE_MID_FANOUT [ord::microns_to_dbu $TREE_MID_SPAN]] {
        lappend middles [tree_cell $TREE_CELL ${name}_mid_[expr {[llength $middles] + 1}] $group]
      }
    }
    set groups [halve $middles $TREE_ROOT_FANOUT [ord::microns_to_dbu 1e5]]
    set root_name ${name}_root
  }
  foreach group $groups {
    set root [tree_cell $TREE_CELL ${root_name}_[expr {[llength $roots] + 1}] $group]
    [[lindex $root 0] getInst] setLocation $driver_x $driver_y
    [lindex $root 0] connect $net
    lappend roots $root
  }
  puts [format "tree %s: %d sinks, %d leaf, %d middle and %d root cells" $name [llength $sinks] \
    [llength $leaves] [expr {$middles eq $leaves ? 0 : [llength $middles]}] [llength $roots]]
}

set tree_roots {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend tree_roots $inst
  }
}
foreach side {west centre east} {
  lappend tree_roots $free_root($side)
}
set tree_index 0
foreach root $tree_roots {
  build_tree [output_net $root] clock_tree_[incr tree_index]
}
build_tree $ring_net ring_tree
join_fences
detailed_placement
check_placement -verbose

# LEAF TARGET
# Every tree of clk_core is delayed by cells right below its root until its
# latest sink comes within one cell of the latest sink of the block, at the
# slow corner. The cells stand beside the root, so the tree's own wires stay.
# A tree whose sinks spread widely is not padded past that point, and its
# early leaves are brought up in the next step.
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
        if {[regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+)_} [[$inst getMaster] getName]]} {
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

# Earliest and latest arrival over a sample of at most 150 sinks of a tree.
proc tree_window {net scene} {
  set sinks [tree_sinks $net]
  set step [expr {max(1, [llength $sinks] / 150)}]
  set earliest 1e9
  set latest -1e9
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set time [arrival [lindex $sinks $index] $scene]
    if {$time ne ""} {
      set earliest [expr {min($earliest, $time)}]
      set latest [expr {max($latest, $time)}]
    }
  }
  return [list $earliest $latest]
}

# The chain grows at its end next to the tree: the cell that drives the
# tree's first net now drives the new cell, which takes over that net.
array set tree_net_of {}
proc pad_root {root stages} {
  global LEAF_PAD_CELL tree_net_of
  set block [ord::get_db_block]
  if {![info exists tree_net_of([$root getName])]} {
    set out [$root findITerm GCLK]
    if {$out eq "NULL"} {
      set out [$root findITerm X]
    }
    set tree_net_of([$root getName]) [$out getNet]
  }
  set tree_net $tree_net_of([$root getName])
  lassign [$root getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set driver NULL
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set name [format "leaf_pad_%d" [incr ::leaf_pad_count]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $LEAF_PAD_CELL] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $driver disconnect
    $driver connect $net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $tree_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
  }
}
set ::leaf_pad_count 0

set core_roots [lsearch -all -inline -not -exact $tree_roots $ring_mux]
for {set round 0} {$round < $LEAF_TARGET_ROUNDS} {incr round} {
  estimate_parasitics -placement
  set windows {}
  foreach root $core_roots {
    lassign [tree_window [output_net $root] $slow_scene] earliest latest
    lappend windows [list $latest $root $earliest $latest]
  }
  set target [lindex [lsort -real -index 0 $windows] end 0]
  set added 0
  foreach window $windows {
    lassign $window latest root earliest latest
    set stages [expr {int(floor(($target - $latest) / $LEAF_PAD_DELAY))}]
    puts [format "leaf target round %d: %s %.3f to %.3f ns, %d cells" $round [$root getName] $earliest $latest $stages]
    if {$stages > 0} {
      pad_root $root $stages
      incr added $stages
    }
  }
  puts [format "leaf target round %d: target %.3f ns, %d cells added" $round $target $added]
  if {$added == 0} {
    break
  }
  detailed_placement
}
# LEAF BALANCE
# Within a tree the far leaf cells of a sparse tree land up to 0.7 ns after
# the near ones. Every leaf cell whose sinks arrive early gets delay cells in
# front of it, placed beside it, up to a target a little before the latest
# leaf of the block, which is set once so that it cannot creep.
proc leaf_window {leaf scene} {
  set earliest 1e9
  set latest -1e9
  foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set time [arrival $iterm $scene]
    if {$time ne ""} {
      set earliest [expr {min($earliest, $time)}]
      set latest [expr {max($latest, $time)}]
    }
  }
  return [list $earliest $latest]
}

proc pad_leaf {leaf stages} {
  global LEAF_BALANCE_CELL
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  lassign [$leaf getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [$input getNet]
    set name [format "leaf_balance_%d" [incr ::leaf_balance_count]]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $LEAF_BALANCE_CELL] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    $input disconnect
    $input connect $new_net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $inst
    set input [$inst findITerm A]
  }
}
set ::leaf_balance_count 0

set leaf_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_tree_*_leaf_* [$inst getName]]} {
    lappend leaf_cells $inst
  }
}
for {set round 0} {$round < $LEAF_BALANCE_ROUNDS} {incr round} {
  estimate_parasitics -placement
  set windows {}
  foreach leaf $leaf_cells {
    lassign [leaf_window $leaf $slow_scene] earliest latest
    lappend windows [list [expr {($earliest + $latest) / 2.0}] $leaf]
  }
  if {$round == 0} {
    set target [expr {[lindex [lsort -real -index 0 $windows] end 0] - $LEAF_BALANCE_SLACK}]
    foreach window [lrange [lsort -real -decreasing -index 0 $windows] 0 7] {
      puts [format "latest leaf cells: %s at %.3f ns" [[lindex $window 1] getName] [lindex $window 0]]
    }
  }
  set added 0
  foreach window $windows {
    lassign $window middle leaf
    set stages [expr {int(floor(($target - $middle) / $LEAF_BALANCE_DELAY + 0.25))}]
    if {$stages > 0} {
      pad_leaf $leaf $stages
      incr added $stages
    }
  }
  puts [format "leaf balance round %d: target %.3f ns, %d cells added" $round $target $added]
  if {$added == 0} {
    break
  }
  detailed_placement
}
set shift_scene [lindex $CLOCK_CORNERS 0]_[lindex $TIMING_MODES end]
if {$ring_feed_net ne "NULL"} {
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set_mode [lindex $TIMING_MODES end]
    lassign [tree_window $ring_net $shift_scene] ring_early ring_late
    set core_windows [lmap root $core_roots {tree_window [output_net $root] $shift_scene}]
    set core_middle [expr {([tcl::mathfunc::min {*}[lmap w $core_windows {lindex $w 0}]] + [tcl::mathfunc::max {*}[lmap w $core_windows {lindex $w 1}]]) / 2.0}]
    set_mode [lindex $TIMING_MODES 0]
    set wanted [expr {max(0, $ring_stages + int(round(($core_middle - ($ring_early + $ring_late) / 2.0) / $PAD_CELL_DELAY)))}]
    puts [format "ring pad round %d: ring %.3f to %.3f ns in shift, core middle %.3f ns, %d cells for %d" \
      $round $ring_early $ring_late $core_middle $wanted $ring_stages]
    if {$wanted == $ring_stages} {
      break
    }
    remove_ring_pad
    set ring_stages $wanted
    build_ring_pad $ring_stages
    detailed_placement
  }
}

set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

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
read_mode_constraints $TIMING_MODES
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -hold -setup_margin $CTS_SETUP_MARGIN -hold_margin $CTS_HOLD_MARGIN
join_fences
detailed_placement
check_placement -verbose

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
