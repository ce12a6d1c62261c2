# Timing of the scan inputs of a routed database (env ODB, with its SPEF in env SPEF) under one mode's
# constraints (env SDC, env MODE): how many scan inputs have a clock at their flop in that mode, and the
# worst setup at SS and hold at FF over them. It fails when any scan input has no clock. One mode a
# session.
source flow/platform.tcl
set_thread_count 4
source flow/stage.tcl

foreach name {ODB SPEF SDC MODE} {
  if {![info exists ::env($name)]} {
    error "scan_inputs: env $name is not set"
  }
}
set mode $::env(MODE)
read_stage $::env(ODB)
# SPEF before the constraints, as sign-off reads them, and again for the loads that the SDC sets
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set inputs {}
set clocked {}
set unclocked {}
foreach pin [get_pins -hierarchical */SI] {
  lappend inputs $pin
  set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
  set arrival [get_property $clock_pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
    lappend clocked $pin
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
if {![llength $inputs]} {
  error "scan_inputs: no scan input found"
}
puts [format "scan_inputs: %s %d scan inputs, %d with a clock at their flop, %d without" $mode \
  [llength $inputs] [llength $clocked] [expr {[llength $inputs] - [llength $clocked]}]]
# Every scan input must be timed in each mode on its own clock
if {[llength $clocked] < [llength $inputs]} {
  error "scan_inputs: [llength $unclocked] scan inputs have no clock at their flop in $mode, [lindex $unclocked 0] first"
}
foreach {delay corner label} {max ss setup min ff hold} {
  set ends [find_timing_paths -to $clocked -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "scan_inputs: no $label path to a clocked scan input in $mode"
  }
  set worst [lindex $ends 0]
  puts [format "scan_inputs: %s %s at %s %+.1f ps at %s" $mode $label [string toupper $corner] \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}
