# Worst setup paths at SS or worst hold paths at FF (env CORNER) of a routed database (env ODB) with
# its SPEF (env SPEF), with where their ends lie and the SRAM clock gates they pass, and the enable
# slack and clock arrivals of each SRAM clock gate, for the run records. One corner a session.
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
set clock_pins {}
foreach line [split $report "\n"] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set clock_pins {}
    continue
  }
  if {[regexp {^Endpoint: (\S+)} $line -> end]} {
    continue
  }
  # SRAM clock pins on the path's launch or capture side
  if {[regexp {\s[v^]\s(\S+/(clk|rclk|wclk))\s} $line -> pin]} {
    lappend clock_pins $pin
  }
  if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
    lappend paths [list $slack $start $end $clock_pins]
  }
}
if {[llength $paths] == 0} {
  error "worst_paths: no path read from the report"
}

# SRAM clock gates: each clock gate whose gated clock reaches a macro pin, with its enable's slack
# (setup at SS, hold at FF), the clock's arrival at the gate and at the macro pin, and the difference,
# which is what the gate adds to the macro's clock
set gates {}
set gate_delay {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  foreach iterm [$gclk getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend gates [list [$inst getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {[llength $gates] == 0} {
  error "worst_paths: no clock gate drives an SRAM clock pin"
}
set check [expr {$delay eq "max" ? "setup" : "hold"}]
puts "worst_paths: $corner, [llength $gates] SRAM clock gates, $check slack of the enable, clock arrival at the gate and at the SRAM pin"
set worst_enable ""
foreach entry [lsort -index 0 $gates] {
  lassign $entry gate macro_pin
  set gate [string map {\\ {}} $gate]
  set macro_pin [string map {\\ {}} $macro_pin]
  set slack [get_property [get_pins $gate/ENA] slack_$delay]
  set at_gate [get_property [get_pins $gate/CLK] arrival_${delay}_rise]
  set at_macro [get_property [get_pins $macro_pin] arrival_${delay}_rise]
  dict set gate_delay $macro_pin [expr {$at_macro - $at_gate}]
  if {$worst_enable eq "" || $slack < [lindex $worst_enable 0]} {
    set worst_enable [list $slack $gate]
  }
  puts [format "worst_paths: gate %8.1f ps  %-45s clock %6.1f ps at the gate, %6.1f ps at %s (+%.1f)" \
    $slack $gate $at_gate $at_macro $macro_pin [expr {$at_macro - $at_gate}]]
}
puts [format "worst_paths: worst SRAM gate enable %.1f ps (%s)" {*}$worst_enable]

# Worst of every group together, with the SRAM clock gates each path passes: a gate on the launch side
# makes the path later by its delay, one on the capture side gives it that much more time
foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
  lassign $path slack start end pins
  set through {}
  foreach pin [lsort -unique $pins] {
    set key [string map {\\ {}} $pin]
    if {[dict exists $gate_delay $key]} {
      lappend through [format "%s behind its gate (+%.1f ps)" $key [dict get $gate_delay $key]]
    }
  }
  puts [format "worst_paths: %8.1f ps  %s -> %s%s" $slack [place_of $start] [place_of $end] \
    [expr {[llength $through] ? ", [join $through {, }]" : ", no SRAM clock gate"}]]
}
