# Boundary nets of apc: length from each signal pin to its cells, and the slew at the pin at SS
source flow/platform.tcl
set_thread_count 4

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/apc/place.odb"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/apc/reports/port_nets.txt"}]

read_db $odb_file
foreach lib [concat [corner_libs SS L] [corner_libs SS SL] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built [expr {[file tail $odb_file] ni {place.odb floorplan.odb}}]
read_sdc $::env(SDC)
source $kit_dir/setRC_m7.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pin to the farthest cell pin of its net, in um along x plus y
set rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set length 0
  set cells {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found ix iy
    if {!$found} {
      set inst_box [[$iterm getInst] getBBox]
      set ix [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
      set iy [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    }
    set length [expr {max($length, abs($ix - $x) + abs($iy - $y))}]
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  # Slew at the pin of an output, at the worst cell input of an input
  if {[$bterm getIoType] eq "OUTPUT"} {
    set ends [get_ports [$bterm getName]]
  } else {
    set ends [lmap iterm [$net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  }
  set slew 0.0
  foreach end $ends {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [expr {max($slew, [get_property $end $property])}]
    }
  }
  lappend rows [list [$bterm getName] [$bterm getIoType] [expr {double($length) / $dbu}] \
    $slew [llength $cells] [lindex [lsort -unique $cells] 0]]
}

set lines {}
set format "%-22s  %-6s  %11s  %9s  %5s  %s"
lappend lines "Boundary nets of $odb_file at SS"
lappend lines ""
lappend lines [format $format port dir "length (um)" "slew (ps)" cells "first cell"]
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row name direction length slew count master
  lappend lines [format $format $name $direction [format %.2f $length] [format %.1f $slew] $count $master]
}
set lengths [lmap row $rows { lindex $row 2 }]
set slews [lmap row $rows { lindex $row 3 }]
set outputs [lmap row $rows { expr {[lindex $row 1] eq "OUTPUT" ? [lindex $row 3] : [continue]} }]
lappend lines ""
lappend lines [format "%d ports, longest net %.2f um, mean %.2f um, worst slew %.1f ps, worst output slew %.1f ps" \
  [llength $rows] [tcl::mathfunc::max {*}$lengths] [expr {[tcl::mathop::+ {*}$lengths] / [llength $rows]}] \
  [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::max {*}$outputs]]

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [lindex $lines end]
