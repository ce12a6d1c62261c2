# Worst setup paths at SS or worst hold paths at FF (env CORNER) of a routed database (env ODB) with
# its SPEF (env SPEF), with where their ends lie, for the run records. One corner a session.
source flow/platform.tcl
set_thread_count 4

set corner $::env(CORNER)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
read_db $::env(ODB)
foreach lib [concat [corner_libs $corner L] [corner_libs $corner SL] $macro_libs] {
  read_liberty $lib
}

# SPEF before the SDC, as sign-off reads them, because at_mean_arrival picks each clock's reference
# register from the arrivals of that moment. Read after the SDC alone, the pick was made on bare nets
# and r15's port paths came out 5 ps off sign-off's. The second read reaches the loads the SDC sets.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "worst_paths: $clock port budgets count from $pin"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]

# Place of an instance or port as x, y in um and x as a share of W
proc place_of {name} {
  global block units width
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst ne "NULL"} {
    set box [$inst getBBox]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "worst_paths: no instance or port named $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  return [format "%s (%.1f, %.1f um, %.2f W)" $name $x $y [expr {$x / $width}]]
}

# The text report is read back, since its start and end are what a reader of the record expects
set delay [expr {$corner eq "FF" ? "min" : "max"}]
sta::redirect_string_begin
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -digits 1
set report [sta::redirect_string_end]
puts "worst_paths: $corner, [expr {$delay eq "max" ? "setup" : "hold"}], the $count worst endpoints"
set paths {}
foreach line [split $report "\n"] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    continue
  }
  if {[regexp {^Endpoint: (\S+)} $line -> end]} {
    continue
  }
  if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
    lappend paths [list $slack $start $end]
  }
}
if {[llength $paths] == 0} {
  error "worst_paths: no path read from the report"
}

# Worst of every group together
foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
  lassign $path slack start end
  puts [format "worst_paths: %8.1f ps  %s -> %s" $slack [place_of $start] [place_of $end]]
}
