lassign $argv slots threads out_dir views_dir
set rtl_files [lrange $argv 4 end]

set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram sky130_sram_1kbyte_1rw1r_32x256_8

set_thread_count $threads

# LIBRARIES
# The slow corner comes first and sets the units; the SRAM, which has only a typical view, comes last.
read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views_dir/$sram.lib
read_lef -tech $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef -library $cell_dir/lef/sky130_fd_sc_hd.lef
read_lef -library $views_dir/$sram.lef

# CELLS
# Flip-flops are limited to those that the scan swap turns into sdfrtp, sdfstp and sdfxtp, and no
# latch, three-state driver or scan cell is mapped. The power-domain and probe cells are barred as
# on the sky130hd platform. and2_0 is barred because its implant stands 0.16 um from its left edge,
# which breaks npc.2 against the o21ai cells whose implant reaches their right edge (runs 17 and 20).
set_dont_use {
  sky130_fd_sc_hd__and2_0
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
  sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__dlrbn_* sky130_fd_sc_hd__dlrbp_* sky130_fd_sc_hd__dlrtn_*
  sky130_fd_sc_hd__dlrtp_* sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxbp_* sky130_fd_sc_hd__dlxtn_*
  sky130_fd_sc_hd__dlxtp_*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__macro_sparecell
}

# REGISTERS
# Every register of the RTL keeps its name and its polarity, so that the sign-off comparison with the
# RTL can pair them; the cost is a few percent of cells.
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# Units stay apart in the names, so cells can be counted by unit, while logic is still optimised
# across their borders.
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top cordelia_tcc -parameter S=$slots $rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# The clock gates and root clock muxes are placed by the floorplan and must reach layout as
# written, also a gate whose enable is constant. Both wrappers name their cell u_cell.
set clock_cells [get_cells -hierarchical -quiet u_cell]
puts "clock gates and muxes kept: [llength $clock_cells]"
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}

set unit_module [dict create]
foreach instance [get_cells -quiet *] {
  if {[get_property $instance is_hierarchical]} {
    dict set unit_module [get_full_name $instance] [regsub {__[0-9a-f]+$} [get_property $instance ref_name] ""]
  }
}

# SYNTHESIS
synthesize -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/cordelia_tcc.v

# CELLS BY UNIT
set unit_cells [dict create]
set unit_flops [dict create]
foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] /] 0]
  if {![dict exists $unit_module $unit]} {
    set unit cordelia_tcc
  }
  dict incr unit_cells $unit
  if {[string match sky130_fd_sc_hd__df* [get_property $cell ref_name]]} {
    dict incr unit_flops $unit
  }
}

set report [open $out_dir/cells.txt w]
puts $report [format "%-20s %-20s %9s %11s" instance module cells flip-flops]
set total_cells 0
set total_flops 0
foreach unit [lsort [dict keys $unit_cells]] {
  set cells [dict get $unit_cells $unit]
  set flops [expr {[dict exists $unit_flops $unit] ? [dict get $unit_flops $unit] : 0}]
  set module [expr {[dict exists $unit_module $unit] ? [dict get $unit_module $unit] : "(top level)"}]
  puts $report [format "%-20s %-20s %9d %11d" $unit $module $cells $flops]
  incr total_cells $cells
  incr total_flops $flops
}
puts $report [format "%-20s %-20s %9d %11d" total "S = $slots" $total_cells $total_flops]
close $report
