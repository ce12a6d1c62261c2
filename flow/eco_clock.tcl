# Clock repairs of the ECO on a routed, extracted database, sourced by flow/eco.tcl.
#
# Clock-pin slew: the tree stage splits leaves on placement estimates, and a few leaves of clock-gated
# registers, whose sinks are spread over 30 um or more, still came out at 80 ps on routed wires (r6
# rehearsal, slot leaves of the prefetch queue). That slew is mostly wire, so it reads nearly the same at
# TT as at SS, against the specification's 60 ps at TT. A leaf whose slowest register clock pin is over
# the target at SS gets a second buffer of the leaf's own cell, at the centre of the half of its sinks
# that lies farther from the leaf buffer, driving that half.
#
# Port registers: the specification holds every register on a port path within 5% of the period of
# the mean clock arrival of its clock's registers. Registers of clock-gated ingress entries came out
# 72 ps before the mean. Such a register gets a chain of buffers in front of its clock pin, one at a
# time until its arrival at SS is within the target of the mean, four at most.

set eco_clock_slew_target 50
set eco_port_skew_target 40

# Port registers as sign-off counts them: the start of the worst path into a port, or the end of a worst
# path that starts at a port, at setup or hold, with scan enable held at 0 as in the func mode (the flow
# leaves it free and keeps test mode at 0). The flow times no shift path at setup, so a chain's first
# register is found on its hold path from scan_in. Result: dict of instance name to clock name.
proc eco_port_registers {} {
  set held [get_ports scan_en]
  set_case_analysis 0 $held
  set registers [dict create]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $end is_port] && ![get_property $start is_port]} {
        set pin $start
        set clock [get_property $path startpoint_clock]
      } elseif {[get_property $start is_port] && ![get_property $end is_port]} {
        set pin $end
        set clock [get_property $path endpoint_clock]
      } else {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {$clock ne "NULL" && $clock ne "" &&
          [regexp {^S?DFF|^SDF} [get_property [get_lib_cells -of_objects $cell] name]]} {
        dict set registers [get_full_name $cell] [get_full_name $clock]
      }
    }
  }
  unset_case_analysis $held
  return $registers
}

proc eco_clock_pin {cell_name} {
  return [get_pins -quiet -of_objects [get_cells $cell_name] -filter "is_clock==1"]
}

# Clock latency of a register pin at SS as the port budgets count it, halfway between its early and
# late arrival, by the helpers that the SDC's at_mean_arrival uses. The late arrival alone read 20 ps
# later on the early ingress registers.
proc eco_clock_latency {pin clock} {
  sta::worst_slack -max
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
  return [sta::time_sta_ui [dict get $found $clock ss]]
}

# Port registers more than the target before the mean arrival of their clock's registers at SS: list of
# clock pins
proc eco_early_port_registers {target} {
  set registers [eco_port_registers]
  set arrivals [dict create]
  dict for {name clock} $registers {
    set pin [eco_clock_pin $name]
    if {$pin ne ""} {
      dict lappend arrivals $clock [list $pin [eco_clock_latency $pin $clock]]
    }
  }
  set early {}
  dict for {clock list} $arrivals {
    set mean [mean_clock_arrival $clock ss]
    set worst 0.0
    foreach entry $list {
      lassign $entry pin arrival
      set worst [expr {max($worst, abs($arrival - $mean))}]
      if {$arrival < $mean - $target} {
        lappend early [list $pin $clock [expr {$mean - $target}]]
      }
    }
    puts [format "eco: clock %s, %d port registers, mean arrival %.1f ps at SS, largest distance %.1f ps" \
      $clock [llength $list] $mean $worst]
  }
  return $early
}

# Register leaves whose slowest clock pin is over the target at SS: list of db nets
proc eco_slow_clock_leaves {target} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr flops
      }
    }
    if {$flops && $worst > $target} {
      lappend slow $net
    }
  }
  return $slow
}

# Second buffer for the far half of a leaf's sinks
proc eco_split_leaf {net serial} {
  return [eco_split_far_half $net "" eco_clkbuf_split_$serial eco_clknet_split_$serial]
}

# A buffer at the centre of the half of a net's loads that lies farther from its driver, driving that
# half: of the driver's own cell when cell is empty. Returns 1 when the buffer went in, 0 for a net with
# no driving cell or fewer than two loads.
proc eco_split_far_half {net cell buffer_name net_name} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] < 2} {
    return 0
  }
  lassign [$driver getAvgXY] found dx dy
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set low [lrange $loads 0 [expr {$half - 1}]]
  set high [lrange $loads $half end]
  # The half whose centre lies farther from the leaf buffer along the split axis
  set driver_pos [expr {$axis == 1 ? $dx : $dy}]
  set low_centre [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2.0}]
  set high_centre [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2.0}]
  set far [expr {abs($high_centre - $driver_pos) >= abs($low_centre - $driver_pos) ? $high : $low}]
  set x 0
  set y 0
  set pins {}
  foreach load $far {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
    set iterm [lindex $load 0]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set count [llength $far]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$cell eq ""} {
    set cell [[[$driver getInst] getMaster] getName]
  }
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
    -buffer_name $buffer_name -net_name $net_name
  return 1
}

# Buffers in front of early port registers' clock pins, one at a time, until each arrives within the
# target of the mean (the second element of each entry)
proc eco_delay_registers {early} {
  set added 0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach entry $early {
    lassign $entry pin clock wanted
    for {set stage 0} {$stage < 4 && [eco_clock_latency $pin $clock] < $wanted} {incr stage} {
      set net [get_nets -of_objects $pin]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco_clkbuf_delay_$added -net_name eco_clknet_delay_$added
      incr added
    }
    puts [format "eco: %s at %.1f ps after %d buffers (wanted %.1f)" [get_full_name $pin] \
      [eco_clock_latency $pin $clock] $stage $wanted]
  }
  return $added
}
