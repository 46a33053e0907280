# Writes a copy of a layout DEF in which the clock of u_gate_fe0 passes two
# delay cells, so that this gate's arrival stands far from the other six, and
# three clock pins take their clock through a single inverter: one flip-flop
# of clk_core, one clone of u_gate_fe1 that is not above that flip-flop, and
# the test input of the root mux that clk_scan reaches. Each inverted pin is
# printed on a line "bad_clock_tree: inverted KIND PIN" for the targets.
# Usage: SOURCE_DEF=IN.def BAD_DEF=OUT.def openroad -exit bad_clock_tree.tcl
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. .. flow settings.tcl]
source [file join $script_dir .. .. scripts clock_tree.tcl]
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]
set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_1]

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Puts a clkinv_1 at the pin's cell between the pin and its net.
proc invert_pin {iterm name} {
  global block inverter_master
  set net [$iterm getNet]
  $iterm disconnect
  set inverter [odb::dbInst_create $block $inverter_master $name]
  $inverter setLocation {*}[[$iterm getInst] getLocation]
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $net
  set inverted [odb::dbNet_create $block ${name}_net]
  $inverted setSigType CLOCK
  [$inverter findITerm Y] connect $inverted
  $iterm connect $inverted
}

# The pins are chosen on the walks of the unchanged layout.
set core_walk [clock_walk clk_core]
set scan_walk [clock_walk clk_scan]

set gate NULL
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
      && [regexp {(^|[./])u_gate_fe0([./]|$)} [$inst getName]]} {
    set gate $inst
  }
}
if {$gate eq "NULL"} {
  puts stderr "bad_clock_tree: no u_gate_fe0"
  exit 1
}

set flop NULL
foreach sink [dict get $core_walk sinks] {
  lassign $sink pin role above
  set inst [[$block findITerm $pin] getInst]
  if {$role eq "flop" && [string match sky130_fd_sc_hd__*dfxtp_* [[$inst getMaster] getName]]} {
    set flop $inst
    set flop_above $above
    break
  }
}
if {$flop eq "NULL"} {
  puts stderr "bad_clock_tree: no dfxtp flip-flop on clk_core"
  exit 1
}

set clone NULL
foreach item [lsort -dictionary -index 0 [dict get $core_walk gates]] {
  lassign $item name above
  if {[regexp {(^|[./])u_gate_fe1[./]u_cell_clone_[0-9]+$} $name] && ![llength $above] && $name ni $flop_above} {
    set clone [$block findInst $name]
    break
  }
}
if {$clone eq "NULL"} {
  puts stderr "bad_clock_tree: no clone of u_gate_fe1 on the trunk apart from the flip-flop's"
  exit 1
}

set test_pin [lindex [dict get $scan_walk tests] 0 0]
if {$test_pin eq ""} {
  puts stderr "bad_clock_tree: clk_scan reaches no root mux test input"
  exit 1
}

# The delay cells before u_gate_fe0.
set clock_pin [$gate findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$gate getLocation] x y
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
foreach step {1 2} {
  set delay [odb::dbInst_create $block $delay_master bad_clock_delay_$step]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block bad_clock_net_$step]
  $net setSigType CLOCK
  [$delay findITerm X] connect $net
}
$clock_pin connect $net

# The inverters.
invert_pin [$flop findITerm CLK] bad_clock_inverter
invert_pin [$clone findITerm CLK] bad_clock_clone_inverter
invert_pin [$block findITerm $test_pin] bad_clock_test_inverter
write_def $::env(BAD_DEF)
puts "bad_clock_tree: [plain [$gate getName]] behind two delay cells"
puts "bad_clock_tree: inverted flip-flop [plain [$flop getName]]/CLK"
puts "bad_clock_tree: inverted clone [plain [$clone getName]]/CLK"
puts "bad_clock_tree: inverted test input [plain $test_pin]"
