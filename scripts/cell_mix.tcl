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

# Units of the logic cells
# Only registers and macros keep their unit in the flat netlist's names, so every other cell takes the
# unit of the first register or macro that it drives, walking back from their inputs one stage at a
# time. Cells before output ports only belong to the ports, and cells that reach nothing to none.
proc unit_of_name {name} {
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}
set unit_of [dict create]
set front {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    dict set unit_of [$inst getName] [unit_of_name [$inst getName]]
    lappend front $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal] && ![dict exists $unit_of [[$iterm getInst] getName]]} {
        dict set unit_of [[$iterm getInst] getName] ports
        lappend front [$iterm getInst]
      }
    }
  }
}
while {[llength $front]} {
  set next {}
  foreach inst $front {
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && ![dict exists $unit_of [$source getName]]} {
          dict set unit_of [$source getName] $unit
          lappend next $source
        }
      }
    }
  }
  set front $next
}
set unit_cells [dict create]
set unit_slvt [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour] || [string match TAPCELL* $name] ||
      [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set unit [expr {[dict exists $unit_of [$inst getName]] ? [dict get $unit_of [$inst getName]] : "none"}]
  dict incr unit_cells $unit
  if {$flavour eq "SL"} {
    dict incr unit_slvt $unit
  }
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
lappend lines ""
set format "%-14s  %7s  %7s  %7s"
lappend lines [format $format unit cells SLVT share]
lappend lines [string repeat - [string length [lindex $lines end]]]
foreach unit [lsort [dict keys $unit_cells]] {
  set cells [dict get $unit_cells $unit]
  set slvt [expr {[dict exists $unit_slvt $unit] ? [dict get $unit_slvt $unit] : 0}]
  lappend lines [format $format $unit $cells $slvt [format %.2f%% [expr {100.0 * $slvt / $cells}]]]
}
lappend lines ""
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
