# ECO of apc on a routed database: repair on its extracted parasitics, then the changed nets lose their
# wires and eco_repaired.odb is written for flow/eco_route.sh. With nothing to repair the database passes
# through unchanged as eco.odb. The first round reads route.odb and eco_before.spef; a later round, run
# by flow/eco_route.sh, names its database and SPEF in env ECO_IN and ECO_SPEF.
source flow/platform.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]

set out_dir build/apc
set reports $out_dir/reports
file mkdir $reports

source flow/stage.tcl
set eco_in $out_dir/route.odb
set eco_spef $out_dir/eco_before.spef
if {[info exists ::env(ECO_IN)]} {
  set eco_in $::env(ECO_IN)
  set eco_spef $::env(ECO_SPEF)
}
# Reports of a later round carry its number
set tag eco
if {[info exists ::env(ECO_ROUND)]} {
  set tag eco_round$::env(ECO_ROUND)
}
read_stage $eco_in
set block [ord::get_db_block]

# Parasitics of the routed wires, extracted in a session of their own. They are read before the
# constraints so that at_mean_arrival picks its reference register on extracted wires, and again
# after them, because the timer keeps the reduced nets from before the SDC's set_load. With both
# corners loaded the pick is still one register for both, so on r15 the port paths read up to 0.7 ps
# (hold) and 1.2 ps (setup) above sign-off, which times each corner against its own register.
read_spef -corner ss $eco_spef
read_spef -corner ff $eco_spef

set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints
source $kit_dir/setRC_m7.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use $dont_use_cells
# Every net gets a placement estimate first, so that the nets that repair adds or changes are timed with
# wires: without it the repair read them with none (EST-0027), and r20's first round, repaired to
# +5.3 ps setup, routed to -21.0 ps, a hold buffer having been put on a setup path. With it the same
# round repaired to +6.1 ps and routed to -1.6 ps (e21). The extracted parasitics, read again after it,
# stand for every other net until repair touches it (restore_extracted below).
estimate_parasitics -placement
read_spef -corner ss $eco_spef
read_spef -corner ff $eco_spef

set before [slack_figures]
puts [format "eco: routed, setup %.1f ps (total %.1f) at SS, hold %.1f ps (total %.1f) at FF" {*}$before]
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $reports/${tag}_setup_before.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/${tag}_hold_before.txt

# Slew and capacitance at both corners on extracted wires. FF's Liberty allows less slew (320 ps), so a
# long net with many loads can pass at SS and fail at FF. The SDC sets no fanout limit, and the fanout
# count crashes without one.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"
report_check_types -max_slew -max_capacitance -violators > $reports/${tag}_electrical_before.txt

# Clock leaves over the slew target and port registers too far from their clock's mean arrival
source flow/eco_clock.tcl
set slow_leaves [eco_slow_clock_leaves $eco_clock_slew_target]
set early_registers [eco_early_port_registers $eco_port_skew_target]
puts "eco: [llength $slow_leaves] clock leaves over $eco_clock_slew_target ps at SS,\
  [llength $early_registers] port registers over $eco_port_skew_target ps before their mean"

# The last round's routed result is only judged
if {[info exists ::env(ECO_JUDGE)] && $::env(ECO_JUDGE) == 1} {
  puts [format "eco: judged after the last round, setup %.1f ps at SS, hold %.1f ps at FF, %d electrical,\
    %d slow clock leaves, %d early port registers" [lindex $before 0] [lindex $before 2] $electrical \
    [llength $slow_leaves] [llength $early_registers]]
  exit
}

# Nothing to mend: the routed database is the ECO's result. Sign-off read hold at FF 2 ps below the
# flow's own STA in r7 (+2.7 against +4.7 ps), so hold under 3 ps counts as a miss here.
set hold_floor 3.0
if {[lindex $before 0] >= 0 && [lindex $before 2] >= $hold_floor && $electrical == 0 &&
    ![llength $slow_leaves] && ![llength $early_registers]} {
  puts "eco: no violation, database unchanged"
  file delete -force $out_dir/eco_repaired.odb
  file copy -force $eco_in $out_dir/eco.odb
  file mtime $out_dir/eco.odb [clock seconds]
  exit
}

# Pins of every routed net: instance, pin and the pin's box in the design. A threshold swap keeps
# every pin shape (the L and SL views differ only in their implant layers), so the nets of a swapped
# cell keep their wires.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins $block]

# Repair estimates again every net on a pin that it touches, a resized load included. On routed
# wires the placement estimate reads a long net far faster than its extraction: in r22's first round,
# a threshold swap on one load of net8037 (65 um, 60.6 ps of wire to place8048/A) took 35 ps off the
# worst path, and the round repaired to +5.4 ps and routed to -49.0 ps. So after each repair the
# extracted parasitics go back on every net that still joins the same pins, and the nets that repair
# added or joined differently are estimated again. The SPEF still lists the old pins of those nets,
# which the reader reports (STA-1651) before they are estimated.
proc restore_extracted {block spef pins_before} {
  suppress_message STA 1651
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  unsuppress_message STA 1651
  set estimated 0
  dict for {name terms} [net_pins $block] {
    if {[dict exists $pins_before $name] &&
        [lmap term [dict get $pins_before $name] {lrange $term 0 1}] eq [lmap term $terms {lrange $term 0 1}]} {
      continue
    }
    est::estimate_parasitic_net [sta::find_net $name]
    incr estimated
  }
  return $estimated
}

# Repairs with the existing cells held in place, so only new and resized cells move
set existing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend existing $inst [[$inst getMaster] getName]
  }
}
set cells_before [llength [$block getInsts]]
global_route -start_incremental
if {[llength $slow_leaves] || [llength $early_registers]} {
  set split 0
  foreach net $slow_leaves {
    incr split [eco_split_leaf $net $split]
  }
  set delays [eco_delay_registers $early_registers]
  puts "eco: $split clock leaves split, $delays clock buffers ahead of port registers"
}
repair_design -slew_margin 10 -cap_margin 10
restore_extracted $block $eco_spef $pins_before

# repair_design judges every net on a placement estimate, which reads a long net on the routed layers
# far faster than its extraction. In r29's first round it found 25 nets over the limit where the
# extracted wires had 73 pins over it, and after routing 62 pins were still over 320 ps at FF (up to
# 370 ps, on a BUFx24 net of 67 loads over 21 x 34 um and a BUFx6f net of 17 loads over 42 x 51 um).
# So each signal net whose slowest load is over the target on the extracted wires, at SS or FF, gets
# a buffer for the far half of its loads, of the driver's cell if that is a buffer. The target lies
# below the Liberty limit of 320 ps, which sign-off applies at every corner, to leave room for routing.
set eco_signal_slew_target 300
proc eco_slow_signal_nets {target} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $target} {
          lappend slow $net
          break
        }
      }
    }
  }
  return $slow
}
set slow_nets [eco_slow_signal_nets $eco_signal_slew_target]
set split 0
foreach net $slow_nets {
  set cell BUFx12f_ASAP7_75t_L
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set cell ""
    }
  }
  incr split [eco_split_far_half $net $cell eco_slewbuf_${tag}_$split eco_slewnet_${tag}_$split]
}
puts "eco: [llength $slow_nets] signal nets over $eco_signal_slew_target ps on the extracted wires, $split split"
restore_extracted $block $eco_spef $pins_before
puts [format "eco: clock and slew repairs, setup %.1f ps (total %.1f) at SS, hold %.1f ps (total %.1f) at FF" \
  {*}[slack_figures]]

# Setup is mended by sizing, threshold swaps and cloning only. Buffer removal and rebuffering build
# their trees from the global routes, and on r20's first-round result that stopped on a net whose
# route tree reached 1 of its 5 loads (RSZ-0074); without those two moves the same round repaired
# -21.0 to +5.8 ps with 13 resized cells (e21). Each pass is judged on the extracted wires and the
# next one starts from there, up to six passes. The margin stands for the nets that repair adds, which
# keep their placement estimates: on e24's first round these read up to 4.3 ps fast at SS.
set setup_margin 5
set setup_slack [sta::worst_slack -corner ss -max]
for {set pass 1} {$pass <= 6} {incr pass} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_buffer_removal
  set estimated [restore_extracted $block $eco_spef $pins_before]
  set last_slack $setup_slack
  set setup_slack [sta::worst_slack -corner ss -max]
  puts [format "eco: setup pass %d, %.1f ps at SS on the extracted wires (%d nets estimated)" \
    $pass $setup_slack $estimated]
  if {$setup_slack >= $setup_margin || $setup_slack <= $last_slack} {
    break
  }
}

# Routing took 4.7 ps of the repaired hold slack in e12, so hold is repaired to 8 ps. The hold
# buffers' new nets keep their placement estimates, which on long nets read slower than the routed
# wire at FF: in e24 the path from sched_req_data[7] held 20.1 ps on them and 1.8 ps routed. The next
# round repairs what is left on extracted wires.
repair_timing -hold -hold_margin 8
set estimated [restore_extracted $block $eco_spef $pins_before]
puts [format "eco: hold repaired, setup %.1f ps (total %.1f) at SS, hold %.1f ps (total %.1f) at FF, %d nets estimated" \
  {*}[slack_figures] $estimated]
# A cell that repair sized up must be free to move, or it overlaps its neighbours: in r20 two did, and
# the round's routing left a short on M1.
set locked {}
foreach {inst master} $existing {
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
restore_extracted $block $eco_spef $pins_before
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Nets whose pins changed or moved lose their wires and are routed again, together with the new nets.
# Every other net keeps its wires, so the router leaves it alone.
set changed 0
set added 0
dict for {name terms} [net_pins $block] {
  if {![dict exists $pins_before $name]} {
    incr added
    continue
  }
  if {[dict get $pins_before $name] eq $terms} {
    continue
  }
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [expr {$changed + $added}] nets rerouted ($changed changed, $added new)"
puts [format "eco: repaired on the extracted wires, setup %.1f ps (total %.1f) at SS, hold %.1f ps (total %.1f) at FF" \
  {*}[slack_figures]]

# Detailed routing follows in flow/eco_route.tcl, in sessions of its own, so that a router stop on a
# pin without an access point (DRT-1231) can be retried from this database.
file delete -force $out_dir/eco.odb
write_db $out_dir/eco_repaired.odb
