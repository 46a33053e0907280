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

# INVERSIONS
# The trunk may invert, so every trunk net carries its count of inversions
# from the root mux modulo two. A tap whose feed is inverted takes an
# inverting driver, and every gate clone and the ring mux must see the clock
# true.
array set inverted {}
proc inverting {master} {
  return [expr {[$master findMTerm Y] ne "NULL" && [$master findMTerm X] eq "NULL"}]
}

proc cell_output {inst} {
  set iterm [$inst findITerm X]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Y]
  }
  return $iterm
}

# A trunk cell is fixed on the row at (x, y), driven by the given net, and
# drives a new net of its own name.
proc trunk_cell {master name x y input} {
  global trunk_cells trunk_nets inverted
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  [cell_output $inst] connect $net
  $net setSigType CLOCK
  set inverted([$net getName]) [expr {$inverted([$input getName]) ^ [inverting $master]}]
  fix_on_row $inst $x $y
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return $net
}

# Cells spaced evenly from one point to the next, the first on the start
# point, so that each drives the wire ahead of it.
proc trunk_run {name x0 y0 x1 y1 stages input {master ""}} {
  global TRUNK_BUFFER
  if {$master eq ""} {
    set master $TRUNK_BUFFER
  }
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set net [trunk_cell $master ${name}_[expr {$stage + 1}] $x $y $net]
  }
  return $net
}

# ROOT MUX
# It goes on the first row at the middle of the south edge, beside the
# clk_core pin.
set root_mux [cell_named u_clk_mux_core.* *mux2*]
set root_net [output_net $root_mux]
set inverted([$root_net getName]) 0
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
set west_net [trunk_run trunk_west $middle $trunk_y $branch_west $trunk_y $TRUNK_BRANCH_STAGES $centre_net $TRUNK_BRANCH_CELL]
set east_net [trunk_run trunk_east $middle $trunk_y $branch_east $trunk_y $TRUNK_BRANCH_STAGES $centre_net $TRUNK_BRANCH_CELL]
set tap_net(u_gate_fe0) [trunk_run trunk_fe0 $branch_west $trunk_y [expr {$core_x0 + $core_width / 8.0}] $trunk_y $TRUNK_TAP_STAGES $west_net]
set tap_net(u_gate_fe1) [trunk_run trunk_fe1 $branch_west $trunk_y [expr {$core_x0 + 3 * $core_width / 8.0}] $trunk_y $TRUNK_TAP_STAGES $west_net]
set tap_net(u_gate_fe2) [trunk_run trunk_fe2 $branch_east $trunk_y [expr {$core_x0 + 5 * $core_width / 8.0}] $trunk_y $TRUNK_TAP_STAGES $east_net]
set tap_net(u_gate_fe3) [trunk_run trunk_fe3 $branch_east $trunk_y [expr {$core_x0 + 7 * $core_width / 8.0}] $trunk_y $TRUNK_TAP_STAGES $east_net]
foreach gate_name {u_gate_fe0 u_gate_fe1 u_gate_fe2 u_gate_fe3} {
  $gate_pin($gate_name) connect $tap_net($gate_name)
}


# ARRIVALS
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

proc mean_arrival {iterms scene} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set time [arrival $iterm $scene]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival at [llength $iterms] pins"
  }
  return [expr {$sum / $count}]
}

# GROUPING
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre_of_items {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 1]
    incr y [lindex $item 2]
  }
  set count [llength $items]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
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
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centre_of_items $loads] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [concat [list [$inst findITerm A]] [centre_of $inst]]
}

proc clock_input {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}

proc clock_output {inst} {
  set iterm [$inst findITerm GCLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm X]
  }
  return $iterm
}

# FREE BRANCH ROOTS
# Each side's free registers hang on a buffer that is cloned and placed like
# a gate below.
proc root_cell {name sinks} {
  global TREE_CELL
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $TREE_CELL] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach iterm $sinks {
    $iterm connect $net
  }
  return $inst
}

foreach side {west centre east} {
  set free_root($side) [root_cell free_root_$side $free_sinks($side)]
  puts "free branch $side: [llength $free_sinks($side)] sinks, [llength $local_gates($side)] local gates"
}

# GATE CLONES
# Every gate of clk_core, and every free branch root, is cloned near its
# sinks, and each clone drives a tree of two levels: root cells beside the
# clone and leaf cells among the sinks. Leaf cells take up to
# TREE_LEAF_FANOUT sinks within TREE_LEAF_SPAN, root cells up to
# TREE_ROOT_FANOUT leaf cells within TREE_ROOT_SPAN, and a clone up to
# CLONE_ROOTS root cells within CLONE_SPAN. A clkbuf_16 takes about 0.45 ns at
# the slow corner only up to about 0.12 pF, which bounds the root's fanout and
# span. A clone keeps every input of its gate but the clock, so each region
# keeps one enable function.
proc clone_cell {source name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$source getMaster] $name]
  set clock_pin [[clock_input $source] getMTerm]
  foreach iterm [$source getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$iterm getMTerm] eq $clock_pin} {
      continue
    }
    [$inst findITerm [[$iterm getMTerm] getName]] connect $net
  }
  return $inst
}

array set clones_of {}
set all_clones {}
# A sink stands at its pin, since an SRAM's centre is 200 um from its clock
# pin and a leaf placed there was legalized 235 um away.
proc sink_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [centre_of [$iterm getInst]] x y
  }
  return [list $iterm $x $y]
}

proc build_unit {source name} {
  global TREE_CELL TREE_LEAF_FANOUT TREE_LEAF_SPAN TREE_ROOT_FANOUT TREE_ROOT_SPAN CLONE_ROOTS CLONE_SPAN
  global clones_of all_clones
  set block [ord::get_db_block]
  set output [clock_output $source]
  set source_net [$output getNet]
  set sinks {}
  foreach iterm [$source_net getITerms] {
    if {$iterm ne $output} {
      lappend sinks [sink_item $iterm]
    }
  }
  set leaf_items {}
  foreach group [halve $sinks $TREE_LEAF_FANOUT [ord::microns_to_dbu $TREE_LEAF_SPAN]] {
    lappend leaf_items [concat [list $group] [centre_of_items $group]]
  }
  set root_items {}
  foreach group [halve $leaf_items $TREE_ROOT_FANOUT [ord::microns_to_dbu $TREE_ROOT_SPAN]] {
    lappend root_items [concat [list $group] [centre_of_items $group]]
  }
  set clone_groups [halve $root_items $CLONE_ROOTS [ord::microns_to_dbu $CLONE_SPAN]]

  set clones {}
  set leaf_count 0
  set root_count 0
  foreach clone_group $clone_groups {
    if {![llength $clones]} {
      set clone $source
      set clone_net $source_net
    } else {
      set clone [clone_cell $source [$source getName]_clone_[llength $clones]]
      set clone_net [odb::dbNet_create $block [$clone getName]_net]
      $clone_net setSigType CLOCK
      [clock_output $clone] connect $clone_net
    }
    set clone_leaves {}
    foreach root_item $clone_group {
      foreach leaf_item [lindex $root_item 0] {
        lappend clone_leaves [lrange $leaf_item 1 2]
      }
    }
    lassign [centre_of_items [lmap point $clone_leaves {concat [list {}] $point}]] clone_x clone_y
    $clone setPlacementStatus PLACED
    $clone setLocation $clone_x $clone_y
    foreach root_item $clone_group {
      set leaves {}
      foreach leaf_item [lindex $root_item 0] {
        lappend leaves [tree_cell $TREE_CELL ${name}_leaf_[incr leaf_count] [lindex $leaf_item 0]]
      }
      set root [tree_cell $TREE_CELL ${name}_root_[incr root_count] $leaves]
      set root_inst [[lindex $root 0] getInst]
      $root_inst setLocation $clone_x $clone_y
      [lindex $root 0] connect $clone_net
    }
    lappend clones $clone
  }
  set clones_of([$source getName]) $clones
  lappend all_clones {*}$clones
  puts [format "tree %s below %s: %d sinks, %d leaf and %d root cells, %d clones" $name [$source getName] \
    [llength $sinks] $leaf_count $root_count [llength $clones]]
}

set units {}
foreach {gate_name fraction} $GATE_TAPS {
  lappend units [$gate_pin($gate_name) getInst]
}
foreach side {west centre east} {
  foreach iterm $local_gates($side) {
    lappend units [$iterm getInst]
  }
  lappend units $free_root($side)
}
set tree_index 0
foreach source $units {
  build_unit $source clock_tree_[incr tree_index]
}
set regional_clones {}
foreach {gate_name fraction} $GATE_TAPS {
  lappend regional_clones {*}$clones_of([[$gate_pin($gate_name) getInst] getName])
}

# SPURS
# Every clone hangs on the nearest of the seven taps, which stand every 1/8
# of the width from 1/8 to 7/8, so that no spur runs more than about 620 um
# along the die. Each tap drives its clones through spur buffers that stand
# at the tap, one for up to SPUR_FANOUT clones within SPUR_SPAN, so that each
# buffer drives its own wire out to its clones.
array set tap_x [list \
  fe0 [expr {$core_x0 + $core_width / 8.0}] fe1 [expr {$core_x0 + 3 * $core_width / 8.0}] \
  fe2 [expr {$core_x0 + 5 * $core_width / 8.0}] fe3 [expr {$core_x0 + 7 * $core_width / 8.0}] \
  centre $middle west $branch_west east $branch_east]
array set tap_clones {fe0 {} fe1 {} fe2 {} fe3 {} centre {} west {} east {}}
foreach clone $all_clones {
  set clone_x [ord::dbu_to_microns [lindex [centre_of $clone] 0]]
  set nearest fe0
  foreach tap [array names tap_x] {
    if {abs($tap_x($tap) - $clone_x) < abs($tap_x($nearest) - $clone_x)} {
      set nearest $tap
    }
  }
  lappend tap_clones($nearest) $clone
}
array set spurs_of {}
set all_spurs {}
foreach tap {fe0 fe1 fe2 fe3 centre west east} {
  set items [lmap clone $tap_clones($tap) {concat [list [clock_input $clone]] [centre_of $clone]}]
  set spurs_of($tap) {}
  foreach group [halve $items $SPUR_FANOUT [ord::microns_to_dbu $SPUR_SPAN]] {
    set spur [tree_cell $SPUR_BUFFER spur_${tap}_[expr {[llength $spurs_of($tap)] + 1}] $group]
    set inst [[lindex $spur 0] getInst]
    fix_on_row $inst $tap_x($tap) $trunk_y
    lappend trunk_cells $inst
    lappend trunk_nets [[$inst findITerm X] getNet]
    lappend spurs_of($tap) $inst
    lappend all_spurs $inst
  }
  puts "tap $tap: [llength $tap_clones($tap)] clones on [llength $spurs_of($tap)] spur buffers"
}

proc spur_clock_pins {spur} {
  set pins {}
  foreach iterm [[[$spur findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc tap_clock_pins {tap} {
  global spurs_of
  set pins {}
  foreach spur $spurs_of($tap) {
    lappend pins {*}[spur_clock_pins $spur]
  }
  return $pins
}

# PADDED TAPS
# The centre and the branch points get chains of delay cells up to the
# arrival of the front-end taps. At every tap, clkbuf_16 cells at the end of
# the trunk or the chain drive the spur buffers, up to TAP_DRIVER_FANOUT
# each.
# The front-end taps' drivers stand at their branch point and each drives
# its own run out to the tap, so that the runs take no trunk buffer of their
# own.
array set pad_x [list centre $middle west $branch_west east $branch_east \
  fe0 $branch_west fe1 $branch_west fe2 $branch_east fe3 $branch_east]
array set pad_source [list centre centre_net west west_net east east_net \
  fe0 tap_net(u_gate_fe0) fe1 tap_net(u_gate_fe1) fe2 tap_net(u_gate_fe2) fe3 tap_net(u_gate_fe3)]
array set pad_stages [list centre $PAD_STAGES_CENTRE west $PAD_STAGES_BRANCH east $PAD_STAGES_BRANCH \
  fe0 0 fe1 0 fe2 0 fe3 0]
array set pad_cells {}

proc build_pad {side} {
  global pad_source pad_x pad_stages pad_cells trunk_y PAD_CELL spurs_of trunk_cells inverted
  global TAP_DRIVER TAP_DRIVER_FANOUT TAP_DRIVER_INVERTING TAP_DRIVER_INVERTING_FANOUT
  set net [set ::$pad_source($side)]
  set first [llength $trunk_cells]
  for {set stage 1} {$stage <= $pad_stages($side)} {incr stage} {
    set net [trunk_cell $PAD_CELL pad_${side}_$stage $pad_x($side) $trunk_y $net]
  }
  lassign [expr {$inverted([$net getName]) ? [list $TAP_DRIVER_INVERTING $TAP_DRIVER_INVERTING_FANOUT] \
    : [list $TAP_DRIVER $TAP_DRIVER_FANOUT]}] driver_cell fanout
  set spurs $spurs_of($side)
  set drivers [expr {max(1, ([llength $spurs] + $fanout - 1) / $fanout)}]
  set share [expr {([llength $spurs] + $drivers - 1) / $drivers}]
  for {set driver 0} {$driver < $drivers} {incr driver} {
    set driver_net [trunk_cell $driver_cell tap_driver_${side}_[expr {$driver + 1}] $pad_x($side) $trunk_y $net]
    if {$inverted([$driver_net getName])} {
      error "tap driver of $side puts out the inverted clock"
    }
    foreach spur [lrange $spurs [expr {$driver * $share}] [expr {($driver + 1) * $share - 1}]] {
      [$spur findITerm A] connect $driver_net
    }
  }
  set pad_cells($side) [lrange $trunk_cells $first end]
}

proc remove_pad {side} {
  global pad_cells spurs_of trunk_cells trunk_nets
  foreach spur $spurs_of($side) {
    [$spur findITerm A] disconnect
  }
  foreach inst $pad_cells($side) {
    set net [[cell_output $inst] getNet]
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set pad_cells($side) {}
}

foreach side {fe0 fe1 fe2 fe3 centre west east} {
  build_pad $side
}
join_fences
detailed_placement
check_placement -verbose

# PAD TUNING
# Each chain is grown or cut by whole cells until the latest clone of its tap
# comes within a cell below the latest front-end clone at the slow corner.
# The spur balance then brings every earlier spur up to the latest one, so a
# chain that aimed at the mean (run 31) set the latest spur of the block
# itself and raised every clone with it.
proc latest_arrival_of {iterms scene} {
  set latest ""
  foreach iterm $iterms {
    set time [arrival $iterm $scene]
    if {$time ne "" && ($latest eq "" || $time > $latest)} {
      set latest $time
    }
  }
  if {$latest eq ""} {
    error "no clock arrival at [llength $iterms] pins"
  }
  return $latest
}

proc front_end_latest {scene} {
  set pins {}
  foreach tap {fe0 fe1 fe2 fe3} {
    lappend pins {*}[tap_clock_pins $tap]
  }
  return [latest_arrival_of $pins $scene]
}

# A pad cell in front of an inverting tap driver takes nearly twice its
# planned delay, so a chain can swing between two counts. A count that comes
# round again settles the chain on the tried count whose latest clone comes
# nearest below the front end, or least past it.
array set tried {}
proc settled_count {side target} {
  global tried
  set best ""
  foreach key [array names tried $side,*] {
    set count [lindex [split $key ,] 1]
    set miss [expr {$tried($key) - $target}]
    set score [expr {$miss > 0.02 ? 10.0 + $miss : -$miss}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $count]
    }
  }
  return [lindex $best 1]
}

set slow_scene [lindex $CLOCK_CORNERS 0]_[lindex $TIMING_MODES 0]
set changed 1
for {set round 0} {$round < 6 && $changed} {incr round} {
  estimate_parasitics -placement
  set target [front_end_latest $slow_scene]
  set changed 0
  foreach side {centre west east} {
    set stages $pad_stages($side)
    set side_time [latest_arrival_of [tap_clock_pins $side] $slow_scene]
    set tried($side,$stages) $side_time
    set wanted [expr {max(0, $stages + int(floor(($target - $side_time) / $PAD_CELL_DELAY + 0.25)))}]
    puts [format "pad %s round %d: %d cells, latest clone at %.3f ns, latest front-end clone at %.3f ns" \
      $side $round $stages $side_time $target]
    if {$wanted != $stages && [info exists tried($side,$wanted)]} {
      set wanted [settled_count $side $target]
      puts "pad $side round $round: settles on $wanted cells"
    }
    if {$wanted != $stages} {
      remove_pad $side
      set pad_stages($side) $wanted
      build_pad $side
      set changed 1
    }
  }
}
if {$changed} {
  error "the pad chains did not settle in $round rounds"
}

# SPUR BALANCE
# Every spur whose clones come early gets whole delay cells in front of its
# buffer, at the tap, up to the latest spur of the block, which is set once
# so that it cannot creep. A round adds or takes out cells by the measured
# error. Then the cell next to the spur buffer, or the spur buffer where
# there is none, takes the size that brings its clones nearest the target.
# All spurs are sized in one pass a size, since they hardly load each other.
array set spur_pads {}
foreach spur $all_spurs {
  set spur_pads([$spur getName]) {}
}

proc add_spur_pad {spur} {
  global PAD_CELL spur_pads trunk_cells trunk_nets
  set block [ord::get_db_block]
  set input [$spur findITerm A]
  set net [$input getNet]
  set name [format "spur_pad_%d" [incr ::spur_pad_names]]
  incr ::spur_pad_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $PAD_CELL] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  $input disconnect
  $input connect $new_net
  lassign [$spur getLocation] x y
  fix_on_row $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  lappend trunk_cells $inst
  lappend trunk_nets $new_net
  set spur_pads([$spur getName]) [concat [list $inst] $spur_pads([$spur getName])]
}
set ::spur_pad_count 0
set ::spur_pad_names 0

# Takes out the delay cell next to the spur buffer.
proc remove_spur_pad {spur} {
  global spur_pads trunk_cells trunk_nets
  set pads $spur_pads([$spur getName])
  set inst [lindex $pads 0]
  set input [$spur findITerm A]
  set net [$input getNet]
  set upstream [[$inst findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
  set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set spur_pads([$spur getName]) [lrange $pads 1 end]
  incr ::spur_pad_count -1
}

proc spur_times {scene} {
  global all_spurs
  set times {}
  foreach spur $all_spurs {
    lappend times [list $spur [mean_arrival [spur_clock_pins $spur] $scene]]
  }
  return $times
}

estimate_parasitics -placement
set times [spur_times $slow_scene]
set spur_target [tcl::mathfunc::max {*}[lmap item $times {lindex $item 1}]]
foreach item [lsort -real -decreasing -index 1 $times] {
  lassign $item spur time
  set reach 0
  lassign [centre_of $spur] spur_x spur_y
  foreach iterm [spur_clock_pins $spur] {
    lassign [centre_of [$iterm getInst]] x y
    set reach [expr {max($reach, abs($x - $spur_x) + abs($y - $spur_y))}]
  }
  puts [format "spur %s: %d clones up to %.0f um away, %.3f ns" [$spur getName] \
    [llength [spur_clock_pins $spur]] [ord::dbu_to_microns $reach] $time]
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach item $times {
    lassign $item spur time
    set stages [expr {int(round(($spur_target - $time) / $PAD_CELL_DELAY))}]
    for {} {$stages > 0} {incr stages -1} {
      add_spur_pad $spur
      incr changed
    }
    for {} {$stages < 0 && [llength $spur_pads([$spur getName])]} {incr stages} {
      remove_spur_pad $spur
      incr changed
    }
  }
  puts [format "spur balance round %d: target %.3f ns, %d delay cells added or taken out" $round $spur_target $changed]
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  set times [spur_times $slow_scene]
}

# The delay cell next to the spur buffer, or the spur buffer itself, is
# the trimmed cell.
proc trimmed_cell {spur} {
  global spur_pads
  set pads $spur_pads([$spur getName])
  return [expr {[llength $pads] ? [lindex $pads 0] : $spur}]
}

set target $spur_target
array set best_master {}
array set best_error {}
proc trim_spurs {kind masters} {
  global all_spurs best_master best_error target slow_scene db
  foreach spur $all_spurs {
    set cell [expr {$kind eq "pad" ? [trimmed_cell $spur] : $spur}]
    set best_master([$spur getName]) [[$cell getMaster] getName]
    set best_error([$spur getName]) [expr {abs($target - [mean_arrival [spur_clock_pins $spur] $slow_scene])}]
  }
  foreach master $masters {
    set trial {}
    foreach spur $all_spurs {
      set cell [expr {$kind eq "pad" ? [trimmed_cell $spur] : $spur}]
      if {$cell ne $spur || $kind eq "spur"} {
        $cell swapMaster [$db findMaster $master]
        lappend trial $spur
      }
    }
    if {![llength $trial]} {
      continue
    }
    estimate_parasitics -placement
    foreach spur $trial {
      set error [expr {abs($target - [mean_arrival [spur_clock_pins $spur] $slow_scene])}]
      if {$error < $best_error([$spur getName])} {
        set best_master([$spur getName]) $master
        set best_error([$spur getName]) $error
      }
    }
  }
  foreach spur $all_spurs {
    set cell [expr {$kind eq "pad" ? [trimmed_cell $spur] : $spur}]
    $cell swapMaster [$db findMaster $best_master([$spur getName])]
  }
  estimate_parasitics -placement
}
trim_spurs pad $PAD_TRIM_CELLS
trim_spurs spur $SPUR_TRIM_CELLS

# A spur still off by more than SPUR_TOLERANCE tries one delay cell more
# (if early) or one less (if late), trimmed the same way, and keeps the
# change only where it comes nearer the target.
estimate_parasitics -placement
set retry {}
foreach spur $all_spurs {
  set error [expr {[mean_arrival [spur_clock_pins $spur] $slow_scene] - $target}]
  set best_error([$spur getName]) [expr {abs($error)}]
  if {$error < -$SPUR_TOLERANCE} {
    add_spur_pad $spur
    lappend retry [list $spur add]
  } elseif {$error > $SPUR_TOLERANCE && [llength $spur_pads([$spur getName])]} {
    set kept([$spur getName]) [[[trimmed_cell $spur] getMaster] getName]
    remove_spur_pad $spur
    lappend retry [list $spur remove]
  }
}
array set retry_master {}
array set retry_error {}
foreach item $retry {
  set retry_error([[lindex $item 0] getName]) 1e9
}
foreach master $PAD_TRIM_CELLS {
  if {![llength $retry]} {
    break
  }
  foreach item $retry {
    set cell [trimmed_cell [lindex $item 0]]
    if {$cell ne [lindex $item 0]} {
      $cell swapMaster [$db findMaster $master]
    }
  }
  estimate_parasitics -placement
  foreach item $retry {
    set spur [lindex $item 0]
    set error [expr {abs([mean_arrival [spur_clock_pins $spur] $slow_scene] - $target)}]
    if {$error < $retry_error([$spur getName])} {
      set retry_master([$spur getName]) $master
      set retry_error([$spur getName]) $error
    }
  }
}
set retried 0
foreach item $retry {
  lassign $item spur change
  set name [$spur getName]
  if {$retry_error($name) < $best_error($name)} {
    if {[trimmed_cell $spur] ne $spur} {
      [trimmed_cell $spur] swapMaster [$db findMaster $retry_master($name)]
    }
    incr retried
  } elseif {$change eq "add"} {
    remove_spur_pad $spur
  } else {
    add_spur_pad $spur
    [trimmed_cell $spur] swapMaster [$db findMaster $kept($name)]
  }
}
puts "spur balance: [llength $retry] spurs tried one delay cell more or less, $retried kept it"

# A wider cell would overlap its fixed neighbour, so every spur buffer and
# delay cell takes the nearest free sites again.
foreach spur $all_spurs {
  foreach cell [concat [list $spur] $spur_pads([$spur getName])] {
    lassign [$cell getLocation] cell_x cell_y
    fix_on_row $cell [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y]
  }
}
estimate_parasitics -placement
set times [spur_times $slow_scene]
set spread [expr {[tcl::mathfunc::max {*}[lmap item $times {lindex $item 1}]] - [tcl::mathfunc::min {*}[lmap item $times {lindex $item 1}]]}]
puts [format "spur balance: %d spurs, %d delay cells, spread %.3f ns at the slow corner" \
  [llength $all_spurs] $::spur_pad_count $spread]
foreach item [lsort -real -index 1 $times] {
  lassign $item spur time
  if {abs($time - $target) > 0.05} {
    puts [format "spur %s off by %+.3f ns: %d delay cells, trimmed cell %s" [$spur getName] [expr {$time - $target}] \
      [llength $spur_pads([$spur getName])] [[[trimmed_cell $spur] getMaster] getName]]
  }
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
  set feed_cell [expr {$inverted([$west_net getName]) ? $RING_FEED_INVERTING : $TRUNK_BUFFER}]
  set ring_feed_net [trunk_run ring_feed_west $branch_west $trunk_y [expr {$core_x0 + 20}] $trunk_y 1 $west_net $feed_cell]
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
  if {$::inverted([$net getName])} {
    error "the ring mux would take the inverted core clock in test mode"
  }
  $ring_scan_pin connect $net
}

proc remove_ring_pad {} {
  global ring_pad_cells ring_scan_pin trunk_cells trunk_nets
  $ring_scan_pin disconnect
  foreach inst $ring_pad_cells {
    set net [[cell_output $inst] getNet]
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

# RING TREE
# The ring's registers take the same two levels, below driver cells beside
# the ring mux, one for each root. Each root stands among its leaf cells,
# since a root at the mux drove a leaf 0.79 ns away at ss in run 18, and the
# mux alone drove the roots' wires at 1.65 ns of slew in run 20. One driver
# for both roots gave them 0.760 ns of slew at ss in run 41, over the limit of
# 0.75 ns.
set ring_sinks {}
foreach iterm [$ring_net getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend ring_sinks [concat [list $iterm] [centre_of [$iterm getInst]]]
  }
}
set ring_leaves {}
foreach group [halve $ring_sinks $TREE_LEAF_FANOUT [ord::microns_to_dbu $TREE_LEAF_SPAN]] {
  lappend ring_leaves [tree_cell $TREE_CELL ring_tree_leaf_[expr {[llength $ring_leaves] + 1}] $group]
}
set ring_roots {}
foreach group [halve $ring_leaves $TREE_ROOT_FANOUT [ord::microns_to_dbu $TREE_ROOT_SPAN]] {
  lappend ring_roots [tree_cell $TREE_CELL ring_tree_root_[expr {[llength $ring_roots] + 1}] $group]
}
lassign [$ring_mux getLocation] ring_mux_x ring_mux_y
set ring_drivers 0
foreach root $ring_roots {
  set ring_driver [tree_cell $TREE_CELL ring_tree_driver_[incr ring_drivers] [list $root]]
  [[lindex $ring_driver 0] getInst] setLocation $ring_mux_x $ring_mux_y
  [lindex $ring_driver 0] connect $ring_net
}
puts "tree ring_tree: [llength $ring_sinks] sinks, [llength $ring_leaves] leaf and [llength $ring_roots] root cells"
join_fences
detailed_placement
check_placement -verbose

# LEAF TARGET
# Every tree of clk_core is delayed by cells right below its clone until its
# latest sink comes within one cell of the target, the 90th percentile of
# the trees' latest sinks at the slow corner. The cells stand beside the
# clone, so the tree's own wires stay. A tree whose sinks spread widely is
# not padded past that point, and its early leaves are brought up in the
# next step.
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

# A few late trees or leaves do not set the target for the rest, so that
# they cannot pull the whole block's insertion up. They stay as late as they
# are and show in the skew.
proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int(floor($fraction * [llength $sorted])))}]]
}

# The SRAM read ports launch on the falling edge, so their read data has half
# a period. Trees and leaves that clock a read port can be aimed
# SRAM_READ_LEAD before the rest. Run 18 needed it (-0.16 ns on a read
# capture register 1.8 mm from its bank); with the read data registers at
# their banks it is 0.
proc reads_sram {iterms} {
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getName] eq "clk1" && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      return 1
    }
  }
  return 0
}

set core_roots $all_clones
array set root_lead {}
foreach root $core_roots {
  set root_lead([$root getName]) [expr {[reads_sram [tree_sinks [output_net $root]]] ? $SRAM_READ_LEAD : 0.0}]
}
for {set round 0} {$round < $LEAF_TARGET_ROUNDS} {incr round} {
  estimate_parasitics -placement
  set windows {}
  foreach root $core_roots {
    lassign [tree_window [output_net $root] $slow_scene] earliest latest
    lappend windows [list $latest $root $earliest $latest]
  }
  set target [quantile [lmap window $windows {lindex $window 0}] $LEAF_TARGET_QUANTILE]
  set added 0
  foreach window $windows {
    lassign $window latest root earliest latest
    set stages [expr {int(floor(($target - $root_lead([$root getName]) - $latest) / $LEAF_PAD_DELAY))}]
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
    set target [expr {[quantile [lmap window $windows {lindex $window 0}] $LEAF_TARGET_QUANTILE] - $LEAF_BALANCE_SLACK}]
    foreach window [lrange [lsort -real -decreasing -index 0 $windows] 0 7] {
      puts [format "latest leaf cells: %s at %.3f ns" [[lindex $window 1] getName] [lindex $window 0]]
    }
  }
  set added 0
  foreach window $windows {
    lassign $window middle leaf
    set lead [expr {[reads_sram [[[$leaf findITerm X] getNet] getITerms]] ? $SRAM_READ_LEAD : 0.0}]
    set stages [expr {int(floor(($target - $lead - $middle) / $LEAF_BALANCE_DELAY + 0.25))}]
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

# CLOCK ROUTING RULE
# Trunk, tap, spur and pad nets take double width and spacing on the clock
# layers.
create_ndr -name $CLOCK_NDR_NAME -width $CLOCK_NDR_WIDTH -spacing $CLOCK_NDR_SPACING
foreach net $trunk_nets {
  assign_ndr -ndr $CLOCK_NDR_NAME -net [$net getName]
}
puts "clock routing rule $CLOCK_NDR_NAME on [llength $trunk_nets] trunk nets"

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
    puts $report [format "tap %s at %s: %s" $stage $corner [join $taps ", "]]
    set line [format "tap %s at %s: %d regional gate clones from %.3f to %.3f ns, spread %.3f ns" $stage $corner \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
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
report_clock_figures cts_tree $CLOCK_CORNERS [lmap clone $regional_clones {clock_input $clone}]

# TIMING REPAIR
# The constraints are read again with the tree built, so that the port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_mode_constraints $TIMING_MODES
estimate_parasitics -placement
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design -case_ports -max_wire_length $MAX_WIRE_LENGTH
# Pin swaps stay off here, since with them the repair rebuilt 741 cones of
# logic for four gate enables and added 1,700 cells to the clock stage.
repair_timing -setup -hold -skip_pin_swap -setup_margin $CTS_SETUP_MARGIN -hold_margin $CTS_HOLD_MARGIN
repeat_long_nets cts

# New cells keep a site free on each side, as in the eco: a hold buffer of
# this stage, legalized against an and2_0, broke the implant spacing (npc.2)
# in run 17.
set added [lmap inst [$block getInsts] {
  expr {[dict exists $before_repair [$inst getName]] ? [continue] : [$inst getName]}
}]
if {[llength $added]} {
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
}
puts "repair: [llength $added] new cells padded"
join_fences
detailed_placement
check_placement -verbose

# FIGURES
estimate_parasitics -placement
report_clock_figures cts $CLOCK_CORNERS [lmap clone $regional_clones {clock_input $clone}]
report_stage_timing cts
report_design_area

# RESULTS
write_db $RESULTS_DIR/4_cts.odb
write_def $RESULTS_DIR/4_cts.def

# GLOBAL ROUTE
route_for_overflow cts
