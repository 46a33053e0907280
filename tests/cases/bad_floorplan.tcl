# Writes a copy of a placed DEF with bank 0 turned by 180 degrees and
# link_word[0] moved from the south edge to the north edge.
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

if {$turned != 1 || $moved != 1} {
  puts stderr "bad_floorplan: bank 0 turned $turned times, link_word\[0\] moved $moved times"
  exit 1
}
set handle [open $bad_def w]
puts -nonewline $handle $text
close $handle
