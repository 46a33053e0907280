# The ECO guard's bad case: sourced by flow/eco.tcl after its repair
# (ECO_AFTER_REPAIR), it sets every buffer and logic cell on the 20 worst
# setup paths of func at ss to its size 1, so that the round comes out worse
# and the guard must revert it.
set shrunk 0
foreach path [find_timing_paths -path_delay max -scenes ss_func -group_path_count 20 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set inst [[get_property $point pin] instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    if {$db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
      continue
    }
    set cell [get_property $inst ref_name]
    if {![regexp {^(sky130_fd_sc_hd__(?:buf|clkbuf|inv|nand|nor|and|or|a2|o2|a3|o3|xor|xnor|mux)[a-z0-9]*)_([0-9]+)$} $cell -> family size]
        || $size <= 1 || [get_lib_cells -quiet */${family}_1] eq ""} {
      continue
    }
    replace_cell $inst ${family}_1
    incr shrunk
  }
}
puts "bad eco round: $shrunk cells on the 20 worst paths set to size 1"
if {$shrunk == 0} {
  error "bad eco round: no cell to shrink"
}
