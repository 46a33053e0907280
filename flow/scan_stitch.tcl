# SCAN CHAINS
# Chains are cut from one order of the clk_core flip-flops: tree by tree from
# west to east, each tree in strips from south to north, every other strip run
# backwards. The clk_ring flip-flops form the last chain.
set block [ord::get_db_block]
set db [ord::get_db]
lassign $CORE_AREA core_x0 core_y0 core_x1 core_y1
set centre_x0 [expr {$core_x0 + 3 * $MACRO_WIDTH + 4 * $MACRO_SPACING}]
set centre_x1 [expr {$core_x1 - 3 * $MACRO_WIDTH - 4 * $MACRO_SPACING}]
set lockup_master [$db findMaster $SCAN_LOCKUP_CELL]
set scan_buffer_master [$db findMaster $SCAN_BUFFER_CELL]
set scan_buffers 0
set strip [ord::microns_to_dbu $SCAN_STRIP_HEIGHT]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The clock tree of a flip-flop is named by the first gate or root mux above
# its clock pin. Flip-flops straight on the clk_core root are split by place
# into the west wing, centre and east wing branches, which are one tree.
proc clock_tree_of {inst} {
  global centre_x0 centre_x1
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list port [$net getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      return [list gate [$driver getName]]
    }
    if {[string match *mux2* $master]} {
      if {[string match *u_clk_mux_ring* [$driver getName]]} {
        return [list ring ring]
      }
      set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
      set side [expr {$x < $centre_x0 ? "west" : ($x >= $centre_x1 ? "east" : "centre")}]
      return [list free $side]
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} {
      return [list port [$net getName]]
    }
    set net [$input getNet]
  }
  return [list port none]
}

proc is_synchronizer {inst} {
  set name [$inst getName]
  return [expr {[string match {u_bridge.u_sync*} $name] || [string match {u_rst_sync_*} $name]}]
}

# Strips south to north, alternately west to east and back.
proc serpentine {insts} {
  global strip
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

# GROUPS BY CLOCK TREE
array set members {}
set core_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set tree [clock_tree_of $inst]
  if {[lindex $tree 0] eq "port"} {
    error "cannot tell the clock tree of [$inst getName] (clock net [lindex $tree 1])"
  }
  lappend members($tree) $inst
  if {[lindex $tree 0] ne "ring"} {
    incr core_flops
  }
}

set trees {}
foreach tree [array names members] {
  if {[lindex $tree 0] eq "ring"} {
    continue
  }
  set sum_x 0.0
  foreach inst $members($tree) {
    set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0]}]
  }
  lappend trees [list [expr {$sum_x / [llength $members($tree)]}] $tree]
}
set order {}
foreach item [lsort -real -index 0 $trees] {
  foreach inst [serpentine $members([lindex $item 1])] {
    lappend order $inst
  }
}

# CHAINS
set core_chains [expr {$SCAN_CHAINS - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {($chain * $core_flops) / $core_chains}]
  set last [expr {(($chain + 1) * $core_flops) / $core_chains - 1}]
  lappend chains [lrange $order $first $last]
}
lappend chains [serpentine $members([list ring ring])]

# A chain may not end on a synchronizer, whose first stage would then drive
# scan_out, nor on a bridge register, whose output crosses to the other clock
# and would then also reach a port. The last flip-flop that is neither is
# moved to the end.
proc may_end_chain {inst} {
  return [expr {![is_synchronizer $inst] && ![string match {u_bridge.*} [$inst getName]]}]
}

set ordered_chains {}
foreach flops $chains {
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && ![may_end_chain [lindex $flops $index]]} {
    incr index -1
  }
  if {$index < 0} {
    error "no flip-flop of a scan chain may end it"
  }
  set tail [lindex $flops $index]
  lappend ordered_chains [concat [lreplace $flops $index $index] [list $tail]]
}

# STITCHING
set lockups 0
set chain 0
set lengths {}
foreach flops $ordered_chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }

  set previous NULL
  set previous_tree {}
  set data_net $in_net
  foreach inst $flops {
    set tree [clock_tree_of $inst]
    if {[lindex $tree 0] eq "free"} {
      set tree {free all}
    }
    # Lock-up latch: it is open while the clock of the previous flip-flop is
    # low, so data launched in one tree is held for half a cycle into the next.
    if {$previous ne "NULL" && $tree ne $previous_tree} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      [$latch findITerm D] connect $data_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set data_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $data_net
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    # A hop longer than SCAN_BUFFER_DISTANCE is driven by a buffer beside
    # the previous flip-flop, so that its Q pin does not carry the long scan
    # wire: the worst path after stitching in run 9 was such a Q pin, and it
    # cost 1.46 ns of slack at placement.
    if {$previous ne "NULL"} {
      lassign [$previous getLocation] x y
      lassign [$inst getLocation] next_x next_y
      if {abs($next_x - $x) + abs($next_y - $y) > [ord::microns_to_dbu $SCAN_BUFFER_DISTANCE]} {
        set buffer [odb::dbInst_create $block $scan_buffer_master scan_buffer_${chain}_$scan_buffers]
        [$buffer findITerm A] connect $data_net
        set data_net [odb::dbNet_create $block scan_buffer_${chain}_${scan_buffers}_x]
        [$buffer findITerm X] connect $data_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr scan_buffers
      }
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $data_net
    set data_net [q_net $inst]
    set previous $inst
    set previous_tree $tree
  }

  # The port buffer of scan_out stays, and takes the last Q in place of its
  # tie cell.
  set out_net [$scan_out getNet]
  set out_driver [expr {$out_net eq "NULL" ? "NULL" : [net_driver $out_net]}]
  set signal_pins 0
  if {$out_driver ne "NULL"} {
    foreach iterm [$out_driver getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
  }
  if {$out_driver ne "NULL" && [$out_driver findITerm A] ne "NULL" && $signal_pins == 2} {
    set input [$out_driver findITerm A]
    $input disconnect
    $input connect $data_net
  } else {
    # A tied scan_out got no port buffer, so it gets one here.
    if {$out_net ne "NULL"} {
      $scan_out disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $PORT_BUFFER] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $data_net
    set port_net [odb::dbNet_create $block scan_out_buffered_$chain]
    [$buffer findITerm X] connect $port_net
    $scan_out connect $port_net
    set box [[lindex [$scan_out getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {max([$box yMin], [ord::microns_to_dbu [lindex $CORE_AREA 1]])}]
    $buffer setPlacementStatus PLACED
  }
  lappend lengths [llength $flops]
  incr chain
}

# Tie cells left without loads by the scan_out buffers go.
foreach inst [$block getInsts] {
  if {![string match *conb* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

puts "scan chains: [llength $lengths] chains of [join $lengths {, }] flip-flops, $lockups lock-up latches, $scan_buffers buffers on hops over $SCAN_BUFFER_DISTANCE um"
