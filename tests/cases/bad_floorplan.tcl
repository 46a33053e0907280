# Writes a copy of a placed DEF with bank 0 turned by 180 degrees,
# link_word[0] moved from the south edge to the north edge, and frame_data[0]
# and frame_data[1] swapped.
# Usage: tclsh bad_floorplan.tcl PLACED.def BAD.def
lassign $argv source_def bad_def
set handle [open $source_def]
set text [read $handle]
close $handle

set turned [regsub {(\n\s*- \S*u_bank_0\S* sky130_sram_1kbyte_1rw1r_32x256_8\s+\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )N } $text {\1S } text]

regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
set pin_pattern {(\n\s*- link_word\[0\] \+ NET link_word\[0\][^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )N}
set moved [regexp $pin_pattern $text -> head x y tail]
if {$moved} {
  set north_y [expr {$die_y1 - ($y - $die_y0)}]
  regsub $pin_pattern $text "\\1[expr {($die_x0 + $die_x1) / 2}] $north_y\\4S" text
}

set swapped 0
set first_pattern {(\n\s*- frame_data\[0\] \+ NET frame_data\[0\][^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )}
set second_pattern {(\n\s*- frame_data\[1\] \+ NET frame_data\[1\][^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )}
if {[regexp $first_pattern $text -> head first_x tail] && [regexp $second_pattern $text -> head second_x tail]} {
  incr swapped [regsub $first_pattern $text "\\1$second_x\\3" text]
  incr swapped [regsub $second_pattern $text "\\1$first_x\\3" text]
}

if {$turned != 1 || $moved != 1 || $swapped != 2} {
  puts stderr "bad_floorplan: bank 0 turned $turned times, link_word\[0\] moved $moved times, frame_data\[0\] and \[1\] swapped $swapped times"
  exit 1
}
set handle [open $bad_def w]
puts -nonewline $handle $text
close $handle
