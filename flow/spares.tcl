# Spare cells of apc, added to the placed block ahead of the clock tree
source flow/platform.tcl
set_thread_count 4

set out_dir build/apc
set reports $out_dir/reports
file mkdir $reports

read_db $out_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]

# One group: simple gates, and-or and or-and, an AO22 that serves as a mux with an inverter on the
# select, an XOR, a buffer and a delay cell for hold, a scan flop, and the tie cell that holds every
# spare input low. The delay cell is one that the flow bars from repair, so a spare is the only way to
# get one after the freeze.
set group_cells {
  inv_a    INVx1_ASAP7_75t_L
  inv_b    INVx1_ASAP7_75t_L
  nand2    NAND2x1_ASAP7_75t_L
  nor2     NOR2x1_ASAP7_75t_L
  and2     AND2x2_ASAP7_75t_L
  or2      OR2x2_ASAP7_75t_L
  and3     AND3x1_ASAP7_75t_L
  ao21     AO21x1_ASAP7_75t_L
  oa21     OA21x2_ASAP7_75t_L
  ao22     AO22x1_ASAP7_75t_L
  xor2     XOR2x1_ASAP7_75t_L
  buf      BUFx2_ASAP7_75t_L
  delay    HB2xp67_ASAP7_75t_L
  flop     SDFHx1_ASAP7_75t_L
  tie      TIELOx1_ASAP7_75t_L
}

# Places
# Groups stand on an even grid of six columns by four rows over the core, and more stand where a late
# change is likeliest: the prefetch slots and offer, issue, the configuration registers and the
# directory's WB stage. Those go at the centroid of the named registers.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc register_centroid {pattern} {
  set x 0
  set y 0
  set count 0
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match $pattern [plain_name $inst]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    incr count
  }
  if {$count == 0} {
    utl::error FLW 60 "no register matches $pattern"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

set places {}
set columns 6
set grid_rows 4
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $grid_rows)}]
    lappend places [list grid $x $y]
  }
}

# Prefetch slots in four quarters of their spread, west and east, south and north
set slot_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_prefetch.g_slot* [plain_name $inst]]} {
    lappend slot_flops [$inst getLocation]
  }
}
set slot_x [lsort -integer [lmap place $slot_flops { lindex $place 0 }]]
set slot_y [lsort -integer [lmap place $slot_flops { lindex $place 1 }]]
set middle_x [lindex $slot_x [expr {[llength $slot_x] / 2}]]
set middle_y [lindex $slot_y [expr {[llength $slot_y] / 2}]]
foreach {west south} {1 1 0 1 1 0 0 0} {
  set x 0
  set y 0
  set count 0
  foreach place $slot_flops {
    lassign $place inst_x inst_y
    if {($inst_x < $middle_x) == $west && ($inst_y < $middle_y) == $south} {
      incr x $inst_x
      incr y $inst_y
      incr count
    }
  }
  lappend places [list prefetch_slots [expr {$x / $count}] [expr {$y / $count}]]
}

foreach {region pattern} {
  prefetch_offer u_prefetch.offer_*
  prefetch_drops u_prefetch.hint_drop*
  issue_op       u_issue.is_op*
  issue          u_issue.*
  quotas         u_prefetch.g_tenant*
  underflow      u_directory.rel_underflow*
  wb_status      u_directory.wb_status*
  wb_op          u_directory.wb_op*
} {
  lassign [register_centroid $pattern] x y
  lappend places [list $region $x $y]
}

# A place inside a macro or its halo moves sideways, towards the nearer free edge, past every macro in
# its way. The halo is 3 um, and 8 um on the side where the macro's signal pins are: its pin nets and
# their hold buffers crowd M2 and M3 there. In r23 six groups stood 7 um from the directory descriptor
# SRAM's pins, and the metal-only ECO trials found held wires at the pins of the spares used there.
set halo [expr {3 * $dbu}]
set pin_halo [expr {8 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
        incr pins
      }
    }
    if {$pins == 0} {
      utl::error FLW 62 "macro [$inst getName] has no signal pins"
    }
    set pins_west [expr {$pin_x / $pins < ([$box xMin] + [$box xMax]) / 2}]
    set west_halo [expr {$pins_west ? $pin_halo : $halo}]
    set east_halo [expr {$pins_west ? $halo : $pin_halo}]
    lappend macro_boxes [list [expr {[$box xMin] - $west_halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $east_halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc covering_box {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return $box
    }
  }
  return {}
}

proc free_place {x y} {
  set box [covering_box $x $y]
  if {$box eq {}} {
    return [list $x $y]
  }
  lassign $box left bottom right top
  set first [expr {$x - $left < $right - $x ? -1 : 1}]
  foreach direction [list $first [expr {-$first}]] {
    set free_x $x
    while {[set box [covering_box $free_x $y]] ne {}} {
      lassign $box left bottom right top
      set free_x [expr {$direction < 0 ? $left - 4 * $::dbu : $right + 4 * $::dbu}]
    }
    if {$free_x > [$::core xMin] + 4 * $::dbu && $free_x < [$::core xMax] - 4 * $::dbu} {
      return [list $free_x $y]
    }
  }
  utl::error FLW 61 "no free place beside [expr {$x / $::dbu}], [expr {$y / $::dbu}] um"
}

# Groups
# Each group is laid out in two rows at its place and legalized with the rest. Gates and the tie are
# made dont_touch below, so no repair takes or removes them. The flop stays free, because the tree
# builder stops on a dont_touch sink (ODB-0370).
set clock_net [[[$block findInst u_core_reset.stage\\\[0\\\]_reg] findITerm CLK] getNet]
set report [open $reports/spares.txt w]
puts $report [format "%-6s %-15s %8s %8s" group region x_um y_um]
set group 0
set spare_flops {}
foreach place $places {
  lassign $place region target_x target_y
  lassign [free_place $target_x $target_y] x y
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set name [format spare_%02d $group]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low

  # Two sites between neighbouring spares give each pin room for an access via
  set width 0
  foreach {kind master} $group_cells {
    incr width [expr {[[[ord::get_db] findMaster $master] getWidth] + $gap}]
  }
  set start_x [expr {$x - $width / 4}]
  set cell_x $start_x
  set cell_y $y
  foreach {kind master} $group_cells {
    if {$kind eq "tie"} {
      set inst $tie
    } else {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$kind]
    }
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cell_x [expr {[[$inst getMaster] getWidth] + $gap}]
    if {$cell_x - $start_x > $width / 2 && $cell_y == $y} {
      set cell_x $start_x
      incr cell_y $row_height
    }
    if {$kind in {flop tie}} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }

  # The flop is clocked from the core clock's root, scan enabled like its neighbours and stitched
  # into a chain below, with D held low
  set flop [$block findInst ${name}_flop]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $low
  lappend spare_flops $flop
  puts $report [format "%-6s %-15s %8.2f %8.2f" $name $region [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr group
}
close $report

# Scan for the spare flops
# Each spare flop goes in front of the core chain whose flops lie nearest in x, taking that chain's
# scan enable. The clock-tree stage deals whole leaves to the chains again, spares included.
set chain_file [open $out_dir/scan_chains_place.txt]
set chains [dict create]
foreach line [split [read $chain_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line " "] chain position name
  dict lappend chains $chain [$block findInst $name]
}
close $chain_file

set core_chains 15
set chain_x {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set sum 0
  foreach inst [dict get $chains $chain] {
    incr sum [lindex [$inst getLocation] 0]
  }
  lappend chain_x [expr {$sum / [llength [dict get $chains $chain]]}]
}

foreach flop $spare_flops {
  set flop_x [lindex [$flop getLocation] 0]
  set nearest 0
  for {set chain 1} {$chain < $core_chains} {incr chain} {
    if {abs([lindex $chain_x $chain] - $flop_x) < abs([lindex $chain_x $nearest] - $flop_x)} {
      set nearest $chain
    }
  }
  set head [lindex [dict get $chains $nearest] 0]
  set head_si [$head findITerm SI]
  set scan_in_net [$head_si getNet]
  [$flop findITerm SI] connect $scan_in_net
  [$flop findITerm SE] connect [[$head findITerm SE] getNet]
  set link [odb::dbNet_create $block [$flop getName]_scan]
  [$flop findITerm QN] connect $link
  $head_si disconnect
  $head_si connect $link
  dict set chains $nearest [linsert [dict get $chains $nearest] 0 $flop]
}

set chain_file [open $out_dir/scan_chains_spares.txt w]
puts $chain_file "# chain position instance, written by flow/spares.tcl"
dict for {chain members} $chains {
  set position 0
  foreach inst $members {
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }
}
close $chain_file

# Supplies, then legal placement. global_connect skips dont_touch cells, so the gates and ties are
# marked only after it.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
check_placement -verbose

set cells 0
set area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr cells
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
}
puts [format "spares: %d groups, %d cells, %d flops, %.2f um2" $group $cells [llength $spare_flops] \
  [expr {double($area) / $dbu / $dbu}]]

write_db $out_dir/spares.odb
