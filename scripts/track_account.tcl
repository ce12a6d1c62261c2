# Track account of a routed apc database: tracks, M7 bands, power grid and signal use by layer
set_thread_count 4

set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/apc/final.odb"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/apc/reports/track_account.txt"}]
if {![file exists $odb_file]} {
  utl::error FLW 81 "No database at $odb_file"
}
read_db $odb_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc fail {message} {
  puts "track_account: FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Routing layers M1 to M7 only
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers $layer
  }
}
set layer_names [lmap layer $layers { $layer getName }]
if {$layer_names ne {M1 M2 M3 M4 M5 M6 M7}} {
  utl::error FLW 82 "Routing layers are $layer_names, not M1 to M7"
}

# M7 bands: W/12 wide, centred at W/8, 3W/8, 5W/8 and 7W/8, with the cuts on either side of M7
set band_layer [$tech findLayer M7]
set band_layers [list $band_layer]
foreach neighbour [list [$band_layer getLowerLayer] [$band_layer getUpperLayer]] {
  if {$neighbour ne "NULL" && [$neighbour getType] eq "CUT"} {
    lappend band_layers $neighbour
  }
}
set width [$die dx]
set bands {}
foreach eighth {1 3 5 7} {
  set centre [expr {[$die xMin] + $eighth * $width / 8.0}]
  lappend bands [list [expr {$centre - $width / 24.0}] [expr {$centre + $width / 24.0}]]
}

proc band_of {low high} {
  foreach band $::bands {
    if {$high > [lindex $band 0] && $low < [lindex $band 1]} {
      return $band
    }
  }
  return {}
}

set intrusions {}
proc intrude {net shape low high y} {
  set band [band_of $low $high]
  if {$band ne {}} {
    lappend ::intrusions [format "%s, %s from x %.3f to %.3f um at y %.3f um, band %.3f to %.3f um" \
      $net $shape [um $low] [um $high] [um $y] [um [lindex $band 0]] [um [lindex $band 1]]]
  }
}

# Extent in x of a via's shapes on M7 and its cuts, relative to the via origin, or empty
proc via_reach {via} {
  if {![dict exists $::via_reaches $via]} {
    set low {}
    set high {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] in $::band_layers} {
        set low [expr {$low eq {} ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq {} ? [$box xMax] : max($high, [$box xMax])}]
      }
    }
    dict set ::via_reaches $via [expr {$low eq {} ? {} : [list $low $high]}]
  }
  return [dict get $::via_reaches $via]
}
set via_reaches {}

# Special wires: every shape against the bands, grid wires of the supply nets by layer and run direction.
# Fill patches of the via stacks are left out of the grid, because they block a track only locally.
set fill_patches 0
set grid_wires {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set reach [via_reach $via]
        if {$reach ne {}} {
          lassign [$box getViaXY] x y
          intrude [$net getName] "via [$via getName]" [expr {$x + [lindex $reach 0]}] \
            [expr {$x + [lindex $reach 1]}] $y
        }
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $band_layer} {
        intrude [$net getName] "wire on M7" [$box xMin] [$box xMax] [$box yMin]
      }
      if {!$supply} {
        continue
      }
      if {[$box getWireShapeType] eq "DRCFILL"} {
        incr fill_patches
        continue
      }
      set vertical [expr {[$box getDY] > [$box getDX]}]
      set runs_along [expr {$vertical == ([$layer getDirection] eq "VERTICAL")}]
      set span [expr {$vertical ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
      dict lappend grid_wires "[$layer getName] [expr {$runs_along ? "along" : "across"}]" $span
    }
  }
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] in $band_layers} {
        intrude [$bterm getName] "pin on [[$box getTechLayer] getName]" [$box xMin] [$box xMax] [$box yMin]
      }
    }
  }
}

# Signal wires: length by layer along the centre lines, and every M7 shape and cut against the bands
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT RULE END_DECODE} {
  set opcode($name) [set odb::dbWireDecoder_$name]
}
set decoder [odb::dbWireDecoder]
set routed_nets 0
set unrouted_nets {}
set signal_length {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unrouted_nets [$net getName]
    }
    continue
  }
  incr routed_nets
  set net_name [$net getName]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $opcode(END_DECODE)} {
      break
    }
    if {$op == $opcode(PATH) || $op == $opcode(JUNCTION) || $op == $opcode(SHORT) || $op == $opcode(VWIRE)} {
      set layer [$decoder getLayer]
      set half_width [expr {[$layer getWidth] / 2}]
      set previous {}
    } elseif {$op == $opcode(POINT) || $op == $opcode(POINT_EXT)} {
      lassign [$decoder getPoint] x y
      if {$previous ne {}} {
        lassign $previous x0 y0
        dict incr signal_length [$layer getName] [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$layer eq $band_layer} {
          intrude $net_name "wire on M7" [expr {min($x, $x0) - $half_width}] [expr {max($x, $x0) + $half_width}] $y0
        }
      }
      set previous [list $x $y]
    } elseif {$op == $opcode(VIA) || $op == $opcode(TECH_VIA)} {
      set via [expr {$op == $opcode(VIA) ? [$decoder getVia] : [$decoder getTechVia]}]
      set reach [via_reach $via]
      if {$reach ne {}} {
        lassign $previous x y
        intrude $net_name "via [$via getName]" [expr {$x + [lindex $reach 0]}] [expr {$x + [lindex $reach 1]}] $y
      }
      set layer [$decoder getLayer]
      set half_width [expr {[$layer getWidth] / 2}]
    } elseif {$op == $opcode(RECT)} {
      if {$layer eq $band_layer} {
        # The rectangle's offsets from the last point are read from the wire, as the decoder returns none to Tcl
        set index [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] x1 y1 x2 y2
        lassign $previous x y
        intrude $net_name "patch on M7" [expr {$x + min($x1, $x2)}] [expr {$x + max($x1, $x2)}] $y
      }
    } elseif {$op == $opcode(RULE)} {
      set half_width [expr {[[$decoder getRule] getWidth] / 2}]
    }
  }
}

# A database without signal routing can't be accounted
if {$routed_nets == 0} {
  utl::error FLW 83 "$odb_file holds no routed signal net, so there is no track use to account"
}
if {[llength $unrouted_nets]} {
  fail [format "signal nets without routing: %d, among them %s" [llength $unrouted_nets] \
    [join [lrange $unrouted_nets 0 4] {, }]]
}

# Tracks by layer in the preferred direction, from the track grids
proc covered {tracks spans} {
  set result {}
  set spans [lsort -integer -index 0 $spans]
  set index 0
  set reach {}
  foreach track $tracks {
    while {$index < [llength $spans] && [lindex $spans $index 0] <= $track} {
      set high [lindex $spans $index 1]
      set reach [expr {$reach eq {} ? $high : max($reach, $high)}]
      incr index
    }
    if {$reach ne {} && $track <= $reach} {
      lappend result $track
    }
  }
  return $result
}

proc grid_tracks {layer vertical} {
  set coordinates {}
  foreach grid [$::block getTrackGrids] {
    if {[$grid getTechLayer] eq $layer} {
      lappend coordinates {*}[expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    }
  }
  return [lsort -integer -unique $coordinates]
}

set rows {}
set notes {}
foreach layer $layers {
  set name [$layer getName]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [grid_tracks $layer $vertical]
  if {[llength $tracks] < 2} {
    utl::error FLW 84 "$name has no track grid in its preferred direction"
  }
  set spacings {}
  for {set index 1} {$index < [llength $tracks]} {incr index} {
    lappend spacings [expr {[lindex $tracks $index] - [lindex $tracks $index-1]}]
  }
  set pitch [join [lmap spacing [lsort -integer -unique $spacings] { format %.3f [um $spacing] }] /]
  set track_length [expr {$vertical ? [$die dy] : [$die dx]}]

  set reserved {}
  set taken_by_band {}
  if {$layer eq $band_layer} {
    foreach track $tracks {
      foreach band $bands {
        if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
          lappend reserved $track
          dict set taken_by_band $track 1
        }
      }
    }
  }
  set along [expr {[dict exists $grid_wires "$name along"] ? [dict get $grid_wires "$name along"] : {}}]
  set grid [covered $tracks $along]
  set taken [lsort -integer -unique [concat $reserved $grid]]
  set length [expr {[dict exists $signal_length $name] ? [dict get $signal_length $name] : 0}]
  set equivalent [expr {double($length) / $track_length}]
  lappend rows [list $name [string tolower [$layer getDirection]] $pitch [llength $tracks] [llength $reserved] \
    [llength $grid] [expr {[llength $tracks] - [llength $taken]}] [um $length] $equivalent \
    [expr {100.0 * $equivalent / [llength $tracks]}]]

  # Rails on a vertical M1 run across its tracks; they are counted on the tracks they follow
  if {[dict exists $grid_wires "$name across"]} {
    set cross_tracks [grid_tracks $layer [expr {!$vertical}]]
    set under [covered $cross_tracks [dict get $grid_wires "$name across"]]
    lappend notes [format "%s grid wires run %s, across the preferred direction, and cover %d of %d %s %s tracks" \
      $name [expr {$vertical ? "horizontal" : "vertical"}] [llength $under] [llength $cross_tracks] \
      [expr {$vertical ? "horizontal" : "vertical"}] $name]
  }

  # M7 grid share outside the bands. A track within the wide-wire spacing of a strap can't be used, so the
  # limit is held on those tracks, which include the ones under the straps.
  if {$layer eq $band_layer} {
    set free {}
    foreach track $tracks {
      if {![dict exists $taken_by_band $track]} {
        lappend free $track
      }
    }
    set blocked_spans {}
    foreach span $along {
      lassign $span low high
      set keep_off [expr {[$layer getSpacing [expr {$high - $low}]] + [$layer getWidth] / 2}]
      lappend blocked_spans [list [expr {$low - $keep_off}] [expr {$high + $keep_off}]]
    }
    set blocked [covered $free $blocked_spans]
    set under [covered $free $along]
    set share [expr {100.0 * [llength $blocked] / [llength $free]}]
    lappend notes [format "M7 grid takes %d of %d tracks outside the bands (%.1f%%, limit 25%%), %d of them under the straps" \
      [llength $blocked] [llength $free] $share [llength $under]]
    if {4 * [llength $blocked] > [llength $free]} {
      fail [format "the M7 grid takes %d of %d tracks outside the bands, more than a quarter" [llength $blocked] [llength $free]]
    }
  }
}

# Report
set lines {}
lappend lines "Track account of [$block getName], $odb_file"
lappend lines [format "Die %.3f by %.3f um, M7 bands %.3f um wide centred at x %s um" [um [$die dx]] [um [$die dy]] \
  [um [expr {$width / 12.0}]] [join [lmap band $bands { format %.3f [um [expr {([lindex $band 0] + [lindex $band 1]) / 2}]] }] {, }]]
lappend lines ""
set format "%-5s  %-10s  %-11s  %7s  %8s  %10s  %7s  %12s  %11s  %6s"
lappend lines [format $format layer direction "pitch (um)" tracks reserved "power grid" free "signal (um)" "equivalent" use]
lappend lines [string repeat - [string length [lindex $lines end]]]
foreach row $rows {
  lassign $row name direction pitch tracks reserved grid free length equivalent use
  lappend lines [format $format $name $direction $pitch $tracks $reserved $grid $free [format %.1f $length] \
    [format %.1f $equivalent] [format %.2f%% $use]]
}
lappend lines ""
lappend lines {*}$notes
lappend lines "Via-stack fill patches left out of the power grid: $fill_patches"
lappend lines [format "Signal nets routed: %d, unrouted with more than one terminal: %d" $routed_nets [llength $unrouted_nets]]
lappend lines "Shapes in the M7 bands: [llength $intrusions]"
foreach intrusion [lrange $intrusions 0 19] {
  lappend lines "  $intrusion"
}
if {[llength $intrusions] > 20} {
  lappend lines "  and [expr {[llength $intrusions] - 20}] more"
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

if {[llength $intrusions]} {
  fail "shapes inside the M7 bands: [llength $intrusions]"
}
if {$failures} {
  utl::error FLW 85 "Track account of $odb_file, failed checks: $failures"
}
puts "track_account: PASS"
