# SCAN TWINS
# Every edge-triggered flip-flop becomes its scan twin of the same drive, its
# own name and connections. SCE joins scan_en, and SCD holds the flop's own
# output until the chains are stitched after the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $SCAN_ENABLE_PORT]
  [$block findBTerm $SCAN_ENABLE_PORT] connect $scan_enable_net
}

set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [[$inst getMaster] getName] -> base drive
  set twin [$db findMaster sky130_fd_sc_hd__s${base}_$drive]
  if {$twin eq "NULL"} {
    error "no scan twin for [[$inst getMaster] getName] ([$inst getName])"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable_net

  set hold_net NULL
  foreach pin {Q Q_N} {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set hold_net [$iterm getNet]
      break
    }
  }
  if {$hold_net eq "NULL"} {
    set hold_net [odb::dbNet_create $block ${name}_scan_hold]
    [$scan_flop findITerm Q] connect $hold_net
  }
  [$scan_flop findITerm SCD] connect $hold_net
  incr swapped
}
puts "scan replace: $swapped flip-flops swapped to scan twins"
