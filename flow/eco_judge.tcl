source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_paths.tcl]
set_thread_count $NUM_CORES
file mkdir $REPORTS_DIR
read_libraries {ss ff}

# JUDGE OF ONE LAYOUT
# Reads a routed layout of the ECO stage (JUDGE_DB, the name of its .odb in
# RESULTS_DIR) with the parasitics that flow/extract.tcl wrote from its DEF,
# and writes its figures to JUDGE_DB.judge, one "name value" line each:
# setup WNS and TNS at ss and hold WNS and TNS at ss and ff for each mode,
# the pins over their slew and capacitance limits, the router's violations,
# antenna violations and wiring faults. scripts/eco_select.tcl compares two
# such files. A round's .estimate file, where there is one, lists the
# endpoints that the round repaired with the slack that the round foresaw;
# each gets its slack here beside it.
set name [setting_from_env JUDGE_DB ""]
if {$name eq "" || ![file exists $RESULTS_DIR/$name.odb]} {
  error "JUDGE_DB ($name) must name a layout in $RESULTS_DIR"
}
read_db $RESULTS_DIR/$name.odb
set block [ord::get_db_block]
foreach rc {max min} {
  set spef $RESULTS_DIR/$name.$rc.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $RESULTS_DIR/$name.def]} {
    error "$spef is missing or older than $name.def"
  }
}

# CONSTRAINTS
# Both modes, at ss on maximum RC and at ff on minimum RC, as the ECO rounds
# and sign-off read them.
set ::clock_tree_built 1
set modes {}
foreach rc {max min} {
  read_spef -name $rc $RESULTS_DIR/$name.$rc.spef
}
foreach {mode sdc} $SDC_FILES {
  read_sdc -mode $mode $sdc
  define_scene ss_$mode -mode $mode -liberty [concat [list [dict get $CORNER_LIBS ss]] $ADDITIONAL_LIBS] -spef max
  define_scene ff_$mode -mode $mode -liberty [concat [list [dict get $CORNER_LIBS ff]] $ADDITIONAL_LIBS] -spef min
  lappend modes $mode
}
read_mode_constraints $modes
foreach rc {max min} {
  read_spef -name $rc $RESULTS_DIR/$name.$rc.spef
}

# FIGURES
set figures {}
proc figure {key value} {
  global figures
  lappend figures [list $key $value]
}
foreach mode $modes {
  figure setup_wns_${mode}_ss [format %.4f [worst_slack -max -scene ss_$mode]]
  figure setup_tns_${mode}_ss [format %.4f [total_negative_slack -max -scene ss_$mode]]
  foreach corner {ss ff} {
    figure hold_wns_${mode}_$corner [format %.4f [worst_slack -min -scene ${corner}_$mode]]
    figure hold_tns_${mode}_$corner [format %.4f [total_negative_slack -min -scene ${corner}_$mode]]
  }
}
# Slew and load are counted with the case analysis on scan_en and test_mode
# lifted, as sign-off's electrical check judges those nets too.
lift_control_cases
figure max_slew_pins [sta::max_slew_violation_count]
figure max_cap_pins [sta::max_capacitance_violation_count]
restore_control_cases

drt::check_drc -output_file $REPORTS_DIR/$name.judge_drc.rpt
set drc_count 0
set channel [open $REPORTS_DIR/$name.judge_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match -nocase "*violation type*" $line]} {
    incr drc_count
  }
}
close $channel
if {$drc_count == 0 && [file size $REPORTS_DIR/$name.judge_drc.rpt] > 0} {
  error "cannot count the violations in $REPORTS_DIR/$name.judge_drc.rpt"
}
figure router_drc $drc_count
figure antenna_nets [check_antennas -report_file $REPORTS_DIR/$name.judge_antennas.rpt]
# The strict count comes from flow/antenna_check.tcl, which tools/eco_rounds.sh
# runs on the same DEF beside the extraction.
set strict $RESULTS_DIR/$name.antennas.count
if {![file exists $strict] || [file mtime $strict] < [file mtime $RESULTS_DIR/$name.def]} {
  error "$strict is missing or older than $name.def"
}
set channel [open $strict]
set line [string trim [read $channel]]
close $channel
if {![regexp {^antenna_nets ([0-9]+)$} $line -> strict_count]} {
  error "$strict: cannot read '$line'"
}
figure antenna_nets_strict $strict_count
figure wiring_faults [check_wiring]

# REPAIRED PATHS
# Each endpoint that the round repaired, with the slack that the round
# foresaw on its estimates and the slack on this extraction.
set estimate_file $RESULTS_DIR/$name.estimate
set deviations {}
if {[file exists $estimate_file]} {
  set channel [open $estimate_file]
  set compare [open $REPORTS_DIR/$name.estimate_vs_extracted.txt w]
  puts $compare "# endpoint scene slack_before slack_estimated slack_extracted deviation (ns)"
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      error "$estimate_file: cannot read '$line'"
    }
    lassign $line pin scene slack_before estimated
    set path [lindex [find_timing_paths -to [endpoint_object $pin] -path_delay max -scenes $scene -group_path_count 1] 0]
    if {$path eq ""} {
      error "$estimate_file: no path to $pin in $scene"
    }
    set extracted [get_property $path slack]
    set deviation [expr {$extracted - $estimated}]
    lappend deviations [list $pin $scene $deviation]
    puts $compare [format "%s %s %.4f %.4f %.4f %.4f" $pin $scene $slack_before $estimated $extracted $deviation]
  }
  close $channel
  close $compare
  set worst [lindex [lsort -real -index 2 $deviations] 0]
  figure repaired_paths [llength $deviations]
  if {[llength $deviations]} {
    set largest 0.0
    foreach item $deviations {
      set largest [expr {max($largest, abs([lindex $item 2]))}]
    }
    figure estimate_deviation_max [format %.4f $largest]
    if {[lindex $worst 2] < 0} {
      set least [format "the largest loss %.3f ns at %s" [expr {-[lindex $worst 2]}] [lindex $worst 0]]
    } else {
      set least [format "none below it, the least gain %.3f ns at %s" [lindex $worst 2] [lindex $worst 0]]
    }
    puts [format "eco judge %s: %d repaired paths, extracted slack within %.3f ns of the estimate (%s)" \
      $name [llength $deviations] $largest $least]
  }
}

# RESULTS
set channel [open $RESULTS_DIR/$name.judge.part w]
foreach item $figures {
  puts $channel [join $item " "]
}
close $channel
file rename -force $RESULTS_DIR/$name.judge.part $RESULTS_DIR/$name.judge
puts "eco judge $name: [join [lmap item $figures {join $item =}] {, }]"
foreach mode $modes {
  report_checks -path_delay max -scenes ss_$mode -group_path_count 5 -format full_clock_expanded \
    > $REPORTS_DIR/$name.judge_setup_$mode.rpt
}
