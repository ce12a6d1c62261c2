# Floorplan of apc: outline, macros, rows, pins, M7 reservation, taps and power grid
source flow/platform.tcl
set_thread_count 4

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS L] [corner_libs SS SL] $macro_libs] {
  read_liberty $lib
}
read_verilog build/apc/synth.v
link_design apc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Outline: 1.5 wide to 1 high, half of the core filled by the synthesized cells and the macros. It was
# fixed at RTL freeze at 436 rows (117.720 um) by 3,270 sites (176.580 um); the 50% figure is still
# computed and reported for comparison.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set row_height 0.27
set site_width 0.054
# Four rows of margin keep the edge pins clear of the rails and straps
set margin 1.08
set core_target [expr {($cell_area + $macro_area) / 0.5}]
set core_height [expr {sqrt($core_target / 1.5)}]
set rows [expr {int(ceil(($core_height + 2 * $margin) / $row_height))}]
puts [format "floorplan: 50%% utilization asks for %d rows, %.3f by %.3f um" $rows \
  [expr {round(1.5 * $rows * $row_height / $site_width) * $site_width}] [expr {$rows * $row_height}]]
set die_height [expr {436 * $row_height}]
set die_width [expr {3270 * $site_width}]
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
set core_box [$block getCoreArea]
set core_left [um [$core_box xMin]]
set core_bottom [um [$core_box yMin]]
set core_right [um [$core_box xMax]]
set core_top [um [$core_box yMax]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
puts [format "floorplan: W %.3f um, H %.3f um" $die_width $die_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area $utilization]

# Tracks, M1 to M7
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

# Macros by master and name. Tag SRAMs hold two ways each, so the first two by name serve ways 0 to 3.
proc find_macros {master_name {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set tags [find_macros fakeram7_128x64]
set age_file [find_macros fakeregfile_128x64 *age*]
set pin_file [find_macros fakeregfile_128x64 *pin*]
set descriptors [find_macros fakeram_256x128]
set fill_tracker [find_macros fakeregfile_64x64]
foreach {role names count} [list "tag SRAMs" $tags 4 "age file" $age_file 1 "pin file" $pin_file 1 \
                              "descriptor SRAM" $descriptors 1 "fill tracker" $fill_tracker 1] {
  if {[llength $names] != $count} {
    utl::error FLW 1 "Expected $count $role, found [llength $names]: $names"
  }
}

proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Every column stands on the south edge of the core, which leaves the north for the DMA bridge. The narrower
# register files line up with the outer side, so the step they leave opens into the directory channel.

# Stacked macros stand 0.096 um apart. The lowest read-data pin of each macro lies 0.048 um above its
# lower edge and its VSS pin starts on that edge, while M4 needs 0.072 um from the wide obstruction of the
# macro below. Two M4 pitches keep the pins on their tracks.
set stack_gap 0.096

# West column at 0.30 W to 0.40 W: tags of ways 0 to 3 and the age file, mirrored so their pins face the channel
lassign [macro_size [lindex $tags 0]] sram_width sram_height
lassign [macro_size [lindex $age_file 0]] file_width file_height
set west_left [expr {0.40 * $die_width - $sram_width}]
set second_row [expr {$core_bottom + $sram_height + $stack_gap}]
set third_row [expr {$core_bottom + 2 * ($sram_height + $stack_gap)}]
place_macro -macro_name [lindex $tags 0] -orientation MY -location [list $west_left $core_bottom]
place_macro -macro_name [lindex $tags 1] -orientation MY -location [list $west_left $second_row]
place_macro -macro_name [lindex $age_file 0] -orientation MY -location [list $west_left $third_row]

# East column from 0.58 W: tags of ways 4 to 7 and the pin file, pins west into the channel
set east_left [expr {0.58 * $die_width}]
place_macro -macro_name [lindex $tags 2] -orientation R0 -location [list $east_left $core_bottom]
place_macro -macro_name [lindex $tags 3] -orientation R0 -location [list $east_left $second_row]
place_macro -macro_name [lindex $pin_file 0] -orientation R0 \
  -location [list [expr {$east_left + $sram_width - $file_width}] $third_row]

# Descriptor SRAM back to back with the east column, pins east toward the fill logic
place_macro -macro_name [lindex $descriptors 0] -orientation MY -location [list [expr {$east_left + $sram_width}] $core_bottom]

# Fill tracker in the north-east corner, pins west toward the fill logic
lassign [macro_size [lindex $fill_tracker 0]] tracker_width tracker_height
# The placer aligns pins to tracks by moving the macro up to one M4 pitch, so it is asked for one pitch lower.
place_macro -macro_name [lindex $fill_tracker 0] -orientation R0 \
  -location [list [expr {$core_right - $tracker_width}] [expr {$core_top - $tracker_height - 0.048}]]

# Every gap beside a macro column is flush (no row fits) or holds the 2 um halo and 14 um of rows
proc check_gap {what gap} {
  if {$gap >= $::row_height && $gap < 16.0} {
    utl::error FLW 2 [format "%s: gap of %.2f um is neither flush nor 16 um" $what $gap]
  }
}

set columns [list \
  "west column" [concat [lrange $tags 0 1] $age_file] \
  "east column" [concat [lrange $tags 2 3] $pin_file] \
  "descriptor SRAM" $descriptors \
  "fill tracker" $fill_tracker]
foreach {column names} $columns {
  set boxes [lmap name $names { [$block findInst $name] getBBox }]
  set bottom [um [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]]
  set top [um [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
  check_gap "$column, below" [expr {$bottom - $core_bottom}]
  check_gap "$column, above" [expr {$core_top - $top}]
  puts [format "floorplan: %-16s from %.2f to %.2f um, core from %.2f to %.2f um" $column $bottom $top $core_bottom $core_top]
}

# Side by side, macros abut or leave room for rows, and each stays inside the core. Stacked, they keep
# the stack gap, which is blocked to placement, or leave room for rows.
set macros [lsort [lmap name [concat $tags $age_file $pin_file $descriptors $fill_tracker] { $block findInst $name }]]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core_box xMin] || [$box xMax] > [$core_box xMax] ||
      [$box yMin] < [$core_box yMin] || [$box yMax] > [$core_box yMax]} {
    utl::error FLW 3 "[$macro getName] lies outside the core"
  }
  check_gap "[$macro getName], west" [expr {[um [$box xMin]] - $core_left}]
  check_gap "[$macro getName], east" [expr {$core_right - [um [$box xMax]]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]} {
      continue
    }
    if {[$other_box yMin] < [$box yMax]} {
      continue
    }
    set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
    if {$gap >= 16.0} {
      continue
    }
    if {$gap < $stack_gap - 0.001 || $gap >= $row_height} {
      utl::error FLW 10 [format "%s to %s: stacked gap of %.3f um is neither %.3f um nor 16 um" \
        [$macro getName] [$other getName] $gap $stack_gap]
    }
    odb::dbBlockage_create $block [expr {max([$box xMin], [$other_box xMin])}] [$box yMax] \
      [expr {min([$box xMax], [$other_box xMax])}] [$other_box yMin]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {[$other_box xMin] >= [$box xMax]} {
      check_gap "[$macro getName] to [$other getName]" [um [expr {[$other_box xMin] - [$box xMax]}]]
    } elseif {[$other_box xMax] > [$box xMin]} {
      utl::error FLW 4 "[$macro getName] overlaps [$other getName]"
    }
  }
}
foreach macro $macros {
  $macro setPlacementStatus FIRM
}

# Rows cut around the macros; short rows beside them get no taps, so they are removed
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [expr {[$box xMax] - [$box xMin]}]] < 14.0} {
    utl::error FLW 5 "Row [$row getName] is shorter than 14 um"
  }
}

# Pins by edge: scheduler west, compute east, DMA and the NoC clock north, clock, reset and test south
set edges {
  left {sched_*}
  right {cmp_*}
  top {dma_* noc_clk noc_rst_n}
  bottom {clk rst_n scan_* test_mode}
}
dict for {edge patterns} $edges {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge:*
}

# Each interface keeps its bits together in order
foreach prefix {sched_req_ sched_hint_ cmp_resp_ cmp_rel_ cmp_q0_ cmp_q1_ dma_desc_ dma_cpl_ scan_in scan_out} {
  set names [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match $prefix* [$bterm getName]]} continue
    $bterm getName
  }]]
  set_io_pin_constraint -group -order -pin_names $names
}

# Clock root
# With no placed sinks the pin placer put clk in the south-west corner, about 80 um from the tree's root.
# The core registers gather in the directory channel between the macro columns, so clk enters on the
# south edge at the M5 track nearest the channel's centre line. rst_n, whose synchronizer hangs on the
# same tree, goes ten M5 tracks (0.48 um) east of it. Both stay fixed when the pins are placed again.
set channel_west [um [tcl::mathfunc::max {*}[lmap name [dict get $columns "west column"] {
  [[$block findInst $name] getBBox] xMax
}]]]
set channel_east [um [tcl::mathfunc::min {*}[lmap name [dict get $columns "east column"] {
  [[$block findInst $name] getBBox] xMin
}]]]
set channel_centre [expr {($channel_west + $channel_east) / 2}]

set m5_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M5]] getGridX]]
set centre_dbu [dbu $channel_centre]
set nearest [lindex [lsort -integer -index 0 [lmap x $m5_tracks { list [expr {abs($x - $centre_dbu)}] $x }]] 0 1]
set clk_track [lsearch -exact -integer $m5_tracks $nearest]
set clk_x [um [lindex $m5_tracks $clk_track]]
set rst_x [um [lindex $m5_tracks $clk_track+10]]
puts [format "floorplan: channel from %.3f to %.3f um, clk on M5 at x %.3f um, rst_n at x %.3f um" \
  $channel_west $channel_east $clk_x $rst_x]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0.042] -pin_size {0.024 0.084}
place_pin -pin_name rst_n -layer M5 -location [list $rst_x 0.042] -pin_size {0.024 0.084}

source flow/pins.tcl

# M7 bands kept for the top level: W/12 wide, centred at W/8, 3W/8, 5W/8 and 7W/8
set m7 [$tech findLayer M7]
foreach eighth {1 3 5 7} {
  set centre [expr {$eighth * $die_width / 8}]
  odb::dbObstruction_create $block $m7 [dbu [expr {$centre - $die_width / 24}]] 0 \
    [dbu [expr {$centre + $die_width / 24}]] [dbu $die_height]
}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Power grid: M1 and M2 rails, M5 and M6 straps over the whole core, M7 straps between the bands
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 pairs every 2.7 um. The macro columns stand under the M7 bands, so their current comes sideways
# over M6 from the M7 straps in the gaps.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M7 pairs of VDD and VSS at a pitch of W/24 centred in the gaps, which leaves four pairs in every W/4 period
set pair_pitch [expr {$die_width / 24}]
set strap_width 0.544
set strap_spacing 2.16
foreach centre [list 0.5 1.5 4.5 5.5] {
  set offset [expr {$centre * $pair_pitch - $strap_spacing / 2 - $strap_width - $core_left}]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch [expr {6 * $pair_pitch}] -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts between M6 and M7 at the deck's V6 spacing; pdngen's own pitch leaves them 34 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Macros get M5 pairs every 1.8 um of their own, onto their M4 supply pins and up to M6
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Supply shapes on M7, and every macro reached from M5 on both supplies
set m7_straps {VDD {} VSS {}}
set macro_vias {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M7"} {
          dict lappend m7_straps $net_name [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "M4"} {
        continue
      }
      foreach macro $macros {
        set macro_box [$macro getBBox]
        if {[$box xMin] >= [$macro_box xMin] && [$box xMax] <= [$macro_box xMax] &&
            [$box yMin] >= [$macro_box yMin] && [$box yMax] <= [$macro_box yMax]} {
          dict incr macro_vias "[$macro getName] $net_name"
        }
      }
    }
  }
  foreach macro $macros {
    if {![dict exists $macro_vias "[$macro getName] $net_name"]} {
      utl::error FLW 6 "[$macro getName] has no $net_name via from its M4 pins to the M5 straps"
    }
  }
}

# Nothing of the grid in the M7 bands, and at most a quarter of the other M7 tracks under the grid
set bands {}
foreach eighth {1 3 5 7} {
  set centre [expr {$eighth * $die_width / 8}]
  lappend bands [list [expr {$centre - $die_width / 24}] [expr {$centre + $die_width / 24}]]
}
set free_tracks 0
set grid_tracks 0
for {set x 0.016} {$x < $die_width} {set x [expr {$x + 0.064}]} {
  set in_band 0
  foreach band $bands {
    if {$x + 0.016 > [lindex $band 0] && $x - 0.016 < [lindex $band 1]} {
      set in_band 1
    }
  }
  if {$in_band} {
    continue
  }
  incr free_tracks
  # A track within the wide-wire spacing of 0.072 um of a strap can't be used
  foreach strap [concat [dict get $m7_straps VDD] [dict get $m7_straps VSS]] {
    if {$x + 0.016 + 0.072 > [lindex $strap 0] && $x - 0.016 - 0.072 < [lindex $strap 1]} {
      incr grid_tracks
      break
    }
  }
}
foreach strap [concat [dict get $m7_straps VDD] [dict get $m7_straps VSS]] {
  foreach band $bands {
    if {[lindex $strap 1] > [lindex $band 0] && [lindex $strap 0] < [lindex $band 1]} {
      utl::error FLW 7 "An M7 strap at x [lindex $strap 0] um enters a reserved band"
    }
  }
}
set grid_share [expr {100.0 * $grid_tracks / $free_tracks}]
puts [format "floorplan: M7 grid takes %d of %d tracks outside the bands (%.1f%%)" $grid_tracks $free_tracks $grid_share]
if {$grid_share > 25.0} {
  utl::error FLW 8 "The M7 grid takes more than a quarter of the tracks outside the bands"
}

# Every supply pin on its net, and each supply net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 9 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
source $kit_dir/setRC_m7.tcl
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Supply feed points on M7: x at 0, W/4, W/2, 3W/4 and W on the nearest strap of each net, y every 20 um
# with VSS 10 um above VDD, the lattice centred on the length that all those straps share
set feed_straps {}
foreach net_name {VDD VSS} {
  foreach quarter {0 1 2 3 4} {
    set nominal [expr {$quarter * $die_width / 4}]
    set nearest [lindex [lsort -real -index 0 [lmap strap [dict get $m7_straps $net_name] {
      list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $nominal)}] {*}$strap
    }]] 0]
    dict lappend feed_straps $net_name [lrange $nearest 1 end]
  }
}
set all_straps [concat {*}[dict values $feed_straps]]
set bottom [tcl::mathfunc::max {*}[lmap strap $all_straps { lindex $strap 2 }]]
set top [tcl::mathfunc::min {*}[lmap strap $all_straps { lindex $strap 3 }]]
set feed_pitch 20.0
set count [expr {int(($top - $bottom - $feed_pitch / 2) / $feed_pitch) + 1}]
set first [expr {$bottom + ($top - $bottom - $feed_pitch * ($count - 1) - $feed_pitch / 2) / 2}]

set file [open build/apc/power_sources.toml w]
puts $file [format "# Supply feed points on M7 for W = %.3f um, generated by flow/floorplan.tcl and copied by make sources" $die_width]
puts $file "\[power\]"
foreach net_name {VDD VSS} rail_offset [list 0 [expr {$feed_pitch / 2}]] {
  set points {}
  foreach strap [dict get $feed_straps $net_name] {
    set x [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
    for {set point 0} {$point < $count} {incr point} {
      lappend points [format {["M7", %.3f, %.3f]} $x [expr {$first + $rail_offset + $feed_pitch * $point}]]
    }
  }
  puts $file "sources.$net_name = \[[join $points {, }]\]"
}
close $file

write_db build/apc/floorplan.odb
