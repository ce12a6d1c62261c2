# Liberty view of apc against STA of the routed block at the same corner (env CORNER: SS or FF)
source flow/platform.tcl
source flow/liberty.tcl
set_thread_count 4

set corner $::env(CORNER)
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/apc/final.odb"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/apc/final.spef"}]
set lib_file [expr {[info exists ::env(LIB)] ? $::env(LIB) : "build/apc/apc_[string tolower $corner].lib"}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : \
  "build/apc/reports/compare_views_[string tolower $corner].txt"}]
set known_file [expr {[info exists ::env(KNOWN)] ? $::env(KNOWN) : "scripts/compare_views_known.txt"}]
foreach file [list $odb_file $spef_file $lib_file $known_file] {
  if {![file exists $file]} {
    utl::error FLW 90 "No file at $file"
  }
}

# Margins that the top level puts on the model, as the integration notes give them: clock uncertainty
# on the checks and the OCV derates on the model's delays
set top_uncertainty {clk {setup 35 hold 8} noc_clk {setup 30 hold 8}}
set top_derate {late 1.05 early 0.95}

# Tolerance on every compared figure: 5 ps or 1% of the block's figure, whichever is larger
proc tolerance {figure} {
  return [expr {max(5.0, 0.01 * abs($figure))}]
}

# Arcs known to lie outside the tolerance: corner, port, edge, figure, then the cause
set known {}
set handle [open $known_file]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string match "#*" [string trim $line]]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(rise|fall)\s+(setup|hold|late|early)\s+(.+)$} $line -> known_corner port edge figure cause]} {
    utl::error FLW 89 "Line of $known_file not understood: $line"
  }
  dict set known "$known_corner $port $edge $figure" $cause
}
close $handle

set inputs {sched_req_valid sched_req_data[63] sched_hint_valid sched_hint_data[0] cmp_resp_ready cmp_rel_valid
  cmp_q0_frame[0] dma_desc_ready dma_cpl_valid dma_cpl_data[0]}
set outputs {sched_req_ready sched_hint_ready cmp_resp_valid cmp_resp_data[0] cmp_q1_ans_filled dma_desc_valid
  dma_desc_data[8] dma_cpl_ready}

# Model arcs
set handle [open $lib_file]
set liberty [read $handle]
close $handle

# {related_pin timing_type {table {index values}}} for every timing group of a pin
proc model_arcs {port} {
  set span [pin_span $::liberty $port]
  if {![llength $span]} {
    utl::error FLW 92 "$::lib_file has no pin $port"
  }
  set arcs {}
  foreach timing_span [timing_spans $::liberty {*}$span] {
    set timing [string range $::liberty {*}$timing_span]
    if {![regexp {related_pin\s*:\s*"([^"]+)"} $timing -> related] ||
        ![regexp {timing_type\s*:\s*(\w+)} $timing -> type]} {
      utl::error FLW 93 "A timing group of $port in $::lib_file has no related pin or type"
    }
    set tables {}
    foreach table {rise_constraint fall_constraint cell_rise cell_fall} {
      if {[regexp "$table\\(\[^)\]*\\)\\s*\\{(\[^\}\]*)\\}" $timing -> group]} {
        set index {}
        regexp {index_1\s*\(\s*"([^"]*)"} $group -> index
        if {![regexp {values\s*\(\s*"([^"]*)"} $group -> values]} {
          utl::error FLW 94 "$table of $port in $::lib_file has no values"
        }
        dict set tables $table [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
      }
    }
    lappend arcs [list $related $type $tables]
  }
  return $arcs
}

# Value of a scalar or one-dimensional table at a load, linear between and beyond the points
proc table_value {table load} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
    incr segment
  }
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

proc model_value {port type table load} {
  set found {}
  foreach arc [model_arcs $port] {
    lassign $arc related arc_type tables
    if {$arc_type eq $type && [dict exists $tables $table]} {
      lappend found [table_value [dict get $tables $table] $load]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 95 "$::lib_file has [llength $found] $type arcs with $table on $port, not one"
  }
  return [lindex $found 0]
}

# Block STA as the views read it
read_db $odb_file
foreach lib [concat [corner_libs $corner L] [corner_libs $corner SL] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC)
read_spef $spef_file
set_clock_latency -source 0 [all_clocks]

# Worst path end of one transition, or an error when the port has none
proc worst_end {delay arguments} {
  set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    utl::error FLW 96 "No $delay path for $arguments"
  }
  return [lindex $ends 0]
}

# Constraints at an input against the clock port: setup = T - port arrival - slack, hold = port arrival - slack
proc input_figures {port edge} {
  set setup_end [worst_end max [list -${edge}_from [get_ports $port]]]
  set clock [get_property $setup_end endpoint_clock]
  set arrival [get_property [lindex [get_property $setup_end points] 0] arrival]
  set setup [expr {[get_property $clock period] - $arrival - [get_property $setup_end slack]}]
  set hold_end [worst_end min [list -${edge}_from [get_ports $port]]]
  set arrival [get_property [lindex [get_property $hold_end points] 0] arrival]
  set hold [expr {$arrival - [get_property $hold_end slack]}]
  return [list [get_name $clock] $setup $hold]
}

# Clock to output, latest and earliest
proc output_figures {port edge} {
  set result {}
  foreach delay {max min} {
    set end [worst_end $delay [list -${edge}_to [get_ports $port]]]
    lappend result [get_property [lindex [get_property $end points] end] arrival]
  }
  return $result
}

# Comparison
set lines {}
lappend lines "Liberty view $lib_file against STA of $odb_file with $spef_file at $corner, in ps"
lappend lines "Model with the top level's margins: uncertainty $top_uncertainty, derates $top_derate"
lappend lines ""
set format "%-20s  %-5s  %-6s  %9s  %9s  %9s  %9s  %s"
lappend lines [format $format port edge figure model STA difference tolerance ""]
lappend lines [string repeat - [string length [lindex $lines end]]]
set largest 0.0
set outside {}
set unlisted 0
proc row {port edge figure model sta} {
  set difference [expr {$model - $sta}]
  set limit [tolerance $sta]
  set ::largest [expr {max($::largest, abs($difference))}]
  set mark ""
  if {abs($difference) > $limit} {
    set key "$::corner $port $edge $figure"
    if {[dict exists $::known $key]} {
      set mark "outside, listed"
      lappend ::outside [format "%-34s %+7.1f ps  %s" $key $difference [dict get $::known $key]]
    } else {
      set mark "OUTSIDE, NOT LISTED"
      lappend ::outside [format "%-34s %+7.1f ps  not listed" $key $difference]
      incr ::unlisted
    }
  }
  lappend ::lines [format $::format $port $edge $figure [format %.1f $model] [format %.1f $sta] \
    [format %+.1f $difference] [format %.1f $limit] $mark]
}

foreach port $inputs {
  foreach edge {rise fall} {
    lassign [input_figures $port $edge] clock setup hold
    set model [expr {[model_value $port setup_rising ${edge}_constraint 0] + [dict get $top_uncertainty $clock setup]}]
    row $port $edge setup $model $setup
    set model [expr {[model_value $port hold_rising ${edge}_constraint 0] + [dict get $top_uncertainty $clock hold]}]
    row $port $edge hold $model $hold
  }
}
foreach port $outputs {
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
  foreach edge {rise fall} {
    lassign [output_figures $port $edge] latest earliest
    set model [model_value $port rising_edge cell_$edge $load]
    row $port $edge late [expr {$model * [dict get $top_derate late]}] $latest
    row $port $edge early [expr {$model * [dict get $top_derate early]}] $earliest
  }
}
lappend lines ""
lappend lines "Outputs at their SDC loads. The model has one clock-to-output table, read for early and late."
lappend lines [format "Largest difference: %.1f ps" $largest]
lappend lines ""
lappend lines "Outside the tolerance: [llength $outside], not listed in $known_file: $unlisted"
lappend lines {*}$outside

file mkdir [file dirname $report_file]
set handle [open $report_file w]
foreach line $lines {
  puts $line
  puts $handle $line
}
close $handle
if {$unlisted} {
  utl::error FLW 98 "$unlisted arcs at $corner lie outside the tolerance and are not listed in $known_file"
}
