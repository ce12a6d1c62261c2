# Clock tree record in one mode (env MODE, with its SDC in env SDC), for the run records: the spread of the
# clock arrivals over the tree's leaves at SS and FF, for all register clock pins and for the gated and
# ungated ones apart, and the hold buffers by mode and unit. Env ODB names a tree-stage database, whose
# clock wires are estimated as the tree stage estimates them, or, with env SPEF, a routed database read
# with its extracted parasitics at each corner. One mode a session. Times are in ps, as the constraints
# set them.
source flow/platform.tcl
set_thread_count 4
source flow/stage.tcl

foreach name {ODB SDC MODE} {
  if {![info exists ::env($name)]} {
    error "tree_record: env $name is not set"
  }
}
set mode $::env(MODE)
read_stage $::env(ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
if {[info exists ::env(SPEF)]} {
  # A routed database: its extracted parasitics, read for each corner
  read_sdc $::env(SDC)
  read_spef -corner ss $::env(SPEF)
  read_spef -corner ff $::env(SPEF)
} else {
  source $kit_dir/setRC_m7.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

# Leaves: every register and SRAM clock pin (clock gates are not leaves). The late arrival at SS and the
# early arrival at FF of the pin's rising edge stand for its clock latency at each corner. A flop is gated
# when a clock gate stands above it on some path of the tree's cells; every SRAM pin has its own gate.
proc gated {iterm} {
  set queue [list $iterm]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [$current getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
    if {[dict size $seen] > 200} {
      error "tree_record: the tree above [[$iterm getInst] getName] passes 200 cells"
    }
  }
  return 0
}

proc spread_line {label values} {
  if {![llength $values]} {
    return [format "%-8s    no pins" $label]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%-8s %5d pins, %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" $label [llength $values] \
    $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
}

set leaves [dict create]
set unclocked [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "tree_record: [get_full_name $pin] has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set kind sram
  } else {
    set kind [expr {[gated $iterm] ? "gated" : "ungated"}]
  }
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
    # The timer gives the pin no clock arrival in this mode; counted apart, never as a time
    dict lappend unclocked $clock [list [get_full_name $pin] $kind]
    continue
  }
  dict lappend leaves $clock [list [get_full_name $pin] $kind $late $early]
}
dict for {clock pins} $unclocked {
  set kinds [dict create gated 0 ungated 0 sram 0]
  foreach leaf $pins {
    dict incr kinds [lindex $leaf 1]
  }
  puts [format "tree_record: %s %s %d clock pins with no arrival of the clock (%d gated flops, %d ungated flops, %d SRAM), the first %s" \
    $mode $clock [llength $pins] [dict get $kinds gated] [dict get $kinds ungated] [dict get $kinds sram] [lindex $pins 0 0]]
}
if {![dict size $leaves]} {
  error "tree_record: no register clock pin has a clock"
}
dict for {clock pins} $leaves {
  foreach corner {SS FF} column {2 3} {
    set values [dict create all {} flops {} ungated {} gated {} sram {}]
    foreach leaf $pins {
      dict lappend values all [lindex $leaf $column]
      dict lappend values [lindex $leaf 1] [lindex $leaf $column]
      if {[lindex $leaf 1] ne "sram"} {
        dict lappend values flops [lindex $leaf $column]
      }
    }
    foreach kind {all flops ungated gated sram} {
      puts "tree_record: $mode $clock $corner [spread_line $kind [dict get $values $kind]]"
    }
    set sorted [lsort -real -index $column $pins]
    puts [format "tree_record: %s %s %s earliest %.1f ps at %s, latest %.1f ps at %s" $mode $clock $corner \
      [lindex $sorted 0 $column] [lindex $sorted 0 0] [lindex $sorted end $column] [lindex $sorted end 0]]
  }
}

# Hold buffers: the tree stage names its hold repair's buffers hold<N>. Each buffer is counted at the
# endpoint of the worst hold path at FF through its output in this mode's constraints, under the unit
# that is the first level of the endpoint's name and the kind of its pin: register data, SRAM input,
# clock-gate enable, scan enable, scan input (a shift path) or output port. A buffer with no hold path
# through it in this mode counts apart.
proc hold_endpoint {inst} {
  global block
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$output eq ""} {
    error "tree_record: hold buffer [$inst getName] has no output"
  }
  set ends [find_timing_paths -through [get_pins $output] -path_delay min -corner ff -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set pin [get_property [lindex $ends 0] endpoint]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return [list port port]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set terminal [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } elseif {$terminal eq "SI"} {
    set kind scan_in
  } elseif {$terminal eq "SE"} {
    set kind scan_en
  } else {
    set kind data
  }
  set unit [expr {[regexp {^(u_[A-Za-z0-9_]+)\.} [string map {\\ {}} $name] -> found] ? $found : "top"}]
  return [list $unit $kind]
}

proc count {name unit kind} {
  upvar $name shares
  dict set shares $unit $kind [expr {[dict exists $shares $unit $kind] ? [dict get $shares $unit $kind] + 1 : 1}]
}

set kinds {data sram gate scan_en scan_in port}
set buffers 0
set no_path 0
set shares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr buffers
  set found [hold_endpoint $inst]
  if {![llength $found]} {
    incr no_path
    continue
  }
  count shares {*}$found
}
puts "tree_record: $mode $buffers hold buffers, $no_path with no hold path in this mode, the others by the unit and kind of the worst hold endpoint behind each"
puts [format "tree_record: %s hold %-14s %s" $mode unit [join [lmap kind $kinds {format %8s $kind}] ""]]
set totals [dict create]
foreach unit [lsort [dict keys $shares]] {
  set row {}
  foreach kind $kinds {
    set value [expr {[dict exists $shares $unit $kind] ? [dict get $shares $unit $kind] : 0}]
    dict incr totals $kind $value
    lappend row [format %8d $value]
  }
  puts [format "tree_record: %s hold %-14s %s" $mode $unit [join $row ""]]
}
puts [format "tree_record: %s hold %-14s %s" $mode total [join [lmap kind $kinds {format %8d [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]}] ""]]
