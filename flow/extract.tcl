source [file join [file dirname [info script]] settings.tcl]

# LAYOUT AND CORNER
# EXTRACT_RC is max, nom or min, or a corner name that CORNER_RC maps to one.
set layout [setting_from_env EXTRACT_DEF ""]
set rc [setting_from_env EXTRACT_RC ""]
set spef [setting_from_env EXTRACT_SPEF ""]
if {[dict exists $CORNER_RC $rc]} {
  set rc [dict get $CORNER_RC $rc]
}
if {![dict exists $RC_RULES $rc]} {
  error "EXTRACT_RC must be one of [dict keys $RC_RULES] [dict keys $CORNER_RC], not '$rc'"
}
if {![file exists $layout] || $spef eq ""} {
  error "EXTRACT_DEF ($layout) must exist and EXTRACT_SPEF must be set"
}

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $layout
set_kit_cut_resistance

# EXTRACTION
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file [dict get $RC_RULES $rc]
write_spef $spef.part
file rename -force $spef.part $spef
puts "extracted [file tail $layout] at $rc RC into $spef"
