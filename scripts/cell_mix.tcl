# Threshold mix of the standard cells and utilization of an apc database
set_thread_count 4

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/apc/final.odb"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/apc/reports/cell_mix.txt"}]
if {![file exists $odb_file]} {
  utl::error FLW 86 "No database at $odb_file"
}
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# Cells by kind. Taps, fillers and decaps are physical only, so they stay out of the threshold mix.
set kinds {L SL R other tap filler decap macro}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind macro
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match DECAP* $name]} {
    set kind decap
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
    set kind filler
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    set kind $flavour
  } else {
    set kind other
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [master_area $master]}]
}

set counted [expr {$count(L) + $count(SL) + $count(R) + $count(other)}]
if {$counted == 0} {
  utl::error FLW 87 "$odb_file holds no standard cells to count"
}
set slvt_share [expr {100.0 * $count(SL) / $counted}]

# Utilization over the core, as placed and without the cells that only fill
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set placed_area 0.0
foreach kind $kinds {
  set placed_area [expr {$placed_area + $area($kind)}]
}
set logic_area [expr {$placed_area - $area(filler) - $area(decap)}]

# Report
set lines {}
lappend lines "Cell mix of [$block getName], $odb_file"
lappend lines ""
set format "%-8s  %7s  %7s  %12s"
lappend lines [format $format flavour cells share "area (um2)"]
lappend lines [string repeat - [string length [lindex $lines end]]]
foreach kind {L SL R other} label {LVT SLVT RVT other} {
  lappend lines [format $format $label $count($kind) [format %.2f%% [expr {100.0 * $count($kind) / $counted}]] \
    [format %.1f $area($kind)]]
}
lappend lines [format $format counted $counted 100.00% \
  [format %.1f [expr {$area(L) + $area(SL) + $area(R) + $area(other)}]]]
lappend lines ""
lappend lines [format "Left out: %d taps (%.1f um2), %d fillers (%.1f um2), %d decaps (%.1f um2), %d macros (%.1f um2)" \
  $count(tap) $area(tap) $count(filler) $area(filler) $count(decap) $area(decap) $count(macro) $area(macro)]
lappend lines [format "SLVT share %.2f%% of the counted cells, limit 28%%" $slvt_share]
lappend lines [format "Core area %.1f um2" $core_area]
lappend lines [format "Utilization as placed (every cell and macro): %.1f%%" [expr {100.0 * $placed_area / $core_area}]]
lappend lines [format "Utilization without fillers and decaps: %.1f%%" [expr {100.0 * $logic_area / $core_area}]]

file mkdir [file dirname $report_file]
set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {100 * $count(SL) > 28 * $counted} {
  utl::error FLW 88 [format "SLVT cells are %.1f%% of the standard cells, more than 28%%" $slvt_share]
}
puts "cell_mix: PASS"
