# Writes a copy of a layout DEF in which the clock of u_gate_fe0 passes two
# delay cells, so that this gate's arrival stands far from the other six, and
# one flip-flop of clk_core takes its clock through a single inverter.
# Usage: SOURCE_DEF=IN.def BAD_DEF=OUT.def openroad -exit bad_clock_tree.tcl
source [file join [file dirname [file normalize [info script]]] .. .. flow settings.tcl]
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(SOURCE_DEF)
set block [ord::get_db_block]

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

set flop NULL
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__*dfxtp_* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  puts stderr "bad_clock_tree: no clocked dfxtp flip-flop"
  exit 1
}
set flop_pin [$flop findITerm CLK]
set flop_net [$flop_pin getNet]
$flop_pin disconnect
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_1] bad_clock_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect $flop_net
set net [odb::dbNet_create $block bad_clock_inverted]
$net setSigType CLOCK
[$inverter findITerm Y] connect $net
$flop_pin connect $net
write_def $::env(BAD_DEF)
puts "bad_clock_tree: [$gate getName] behind two delay cells, [$flop getName] behind an inverter"
