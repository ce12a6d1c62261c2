# Setup slack at SS of every timed endpoint of a routed database, by unit and by kind of endpoint
source flow/platform.tcl
set_thread_count 4
source flow/stage.tcl

foreach name {ODB SPEF SDC REPORT} {
  if {![info exists ::env($name)]} {
    error "endpoint_slack: env $name is not set"
  }
}
foreach name {ODB SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "endpoint_slack: cannot read $::env($name)"
  }
}
read_stage $::env(ODB)
# SPEF before the constraints, as sign-off reads them, and again for the loads that the SDC sets
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set period [format %g [get_property [get_clocks clk] period]]

# Worst path to each endpoint
# An endpoint can end paths of two groups (a noc_clk register behind both a port and a clock crossing
# bounded by set_max_delay), so only its first and worst path is kept.
set limit 1000000
set paths [find_timing_paths -path_delay max -corner ss -endpoint_path_count 1 -group_path_count $limit -sort_by_slack]
if {![llength $paths]} {
  error "endpoint_slack: no setup path at SS"
}
if {[llength $paths] >= $limit} {
  error "endpoint_slack: $limit paths or more, so some group may be cut short"
}
set worst_path [dict create]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![dict exists $worst_path $name]} {
    dict set worst_path $name [list [get_property $path slack] $pin [get_property $path startpoint]]
  }
}

# Timed endpoints against the graph's own list
# The graph also lists pins without fanout, such as unused SRAM read bits, which have no check and no
# slack. Any other endpoint without a path means that the paths above missed it.
set graph_endpoints [sta::endpoints]
if {[llength $graph_endpoints] != [sta::endpoint_count]} {
  error "endpoint_slack: sta::endpoints lists [llength $graph_endpoints] pins, sta::endpoint_count [sta::endpoint_count]"
}
set untimed {}
set listed [dict create]
foreach pin $graph_endpoints {
  set name [get_full_name $pin]
  dict set listed $name 1
  if {[dict exists $worst_path $name]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e9} {
    error "endpoint_slack: $name has a setup slack of $slack ps but no path"
  }
  lappend untimed $name
}
foreach name [dict keys $worst_path] {
  if {![dict exists $listed $name]} {
    error "endpoint_slack: path endpoint $name is not in sta::endpoints"
  }
}
set timed_count [dict size $worst_path]
if {$timed_count + [llength $untimed] != [sta::endpoint_count]} {
  error "endpoint_slack: $timed_count timed and [llength $untimed] untimed endpoints make no [sta::endpoint_count]"
}

# Register kinds by name
# Each name is a register of the RTL as the flat netlist names it, with [*] for a generate index and any
# bit index after it. The tag SRAM write enables wb_tag_sram_we[k] keep the name of the wrapper port
# that they drive, g_tag[k].u_tag.we.
set register_kinds {
  {CMP loop} {
    u_directory.wb_status u_directory.wb_way u_directory.wb_frame_valid u_directory.wb_fill
    u_directory.wb_alloc_we u_directory.wb_tag_we u_directory.wb_tag_word u_directory.wb_clear
    u_directory.wb_ages_before u_directory.wb_age_zero u_directory.wb_age_step u_directory.wb_age_we
    u_directory.wb_pin_we u_directory.wb_array_write u_directory.g_tag[*].u_tag.we u_directory.wb_desc_we
    u_directory.wb_desc_word u_directory.wb_quarter u_directory.wb_page_offset u_fill.taken_valid
  }
  {pin read-modify-write} {
    u_directory.wb_pins_after u_directory.wb_pin_increment u_directory.wb2_pins
    u_directory.wb_underflow u_directory.rel_underflow
  }
  {prefetch insert} {
    u_prefetch.g_slot[*].hint u_prefetch.g_slot[*].g_valid.valid u_prefetch.g_slot[*].g_top_valid.valid
  }
  {prefetch offer} {
    u_prefetch.offer_valid u_prefetch.offer_fresh u_prefetch.offer_late u_prefetch.offer_tenant
    u_prefetch.offer_adapter u_prefetch.offer_page u_prefetch.offer_set
    u_prefetch.g_slot[*].offered u_prefetch.g_slot[*].marked
  }
}
set bit_index {(\[[0-9]+\])*}
set name_rules {}
foreach {kind names} $register_kinds {
  foreach name $names {
    set pattern [string map {. {\.} [*] {\[[0-9]+\]}} $name]
    lappend name_rules $kind $name "^$pattern${bit_index}_reg\$"
  }
}
set kinds {
  {output port} {cmp_resp_ready} {input port} {clock-gate enable} {SRAM input} {SRAM read} {scan input}
  {CMP loop} {pin read-modify-write} {prefetch insert} {prefetch offer} {other register}
}

proc is_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  return [string match fake* [[[$pin instance] cell] name]]
}

# Kind of one endpoint, by the first rule that matches
proc kind_of {pin start} {
  global name_rules
  if {[$pin is_top_level_port]} {
    return {output port}
  }
  if {[$start is_top_level_port]} {
    return [expr {[get_full_name $start] eq "cmp_resp_ready" ? "cmp_resp_ready" : "input port"}]
  }
  set cell [[[$pin instance] cell] name]
  if {[string match ICG* $cell] && [$pin port_name] eq "ENA"} {
    return {clock-gate enable}
  }
  if {[is_macro $pin]} {
    return {SRAM input}
  }
  if {[is_macro $start]} {
    return {SRAM read}
  }
  if {[$pin port_name] eq "SI"} {
    return {scan input}
  }
  set inst [get_full_name [$pin instance]]
  foreach {kind name pattern} $name_rules {
    if {[regexp $pattern $inst]} {
      return $kind
    }
  }
  return {other register}
}

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return {(ports)}
  }
  set inst [get_full_name [$pin instance]]
  set dot [string first . $inst]
  return [expr {$dot < 0 ? "(top level)" : [string range $inst 0 [expr {$dot - 1}]]}]
}

set endpoints {}
dict for {name entry} $worst_path {
  lassign $entry slack pin start
  lappend endpoints [list $slack $name [get_full_name $start] [unit_of $pin] [kind_of $pin $start] $pin $start]
}
set endpoints [lsort -real -index 0 $endpoints]

# Every rule must still match, or the design has moved away from it. A register name only needs to
# exist, since an earlier rule (a path from an SRAM read, say) can take all of its endpoints.
set registers {}
foreach endpoint $endpoints {
  set pin [lindex $endpoint 5]
  if {![$pin is_top_level_port]} {
    lappend registers [get_full_name [$pin instance]]
  }
}
foreach {kind name pattern} $name_rules {
  if {[lsearch -regexp $registers $pattern] < 0} {
    error "endpoint_slack: no timed endpoint is on a register $name of the $kind kind"
  }
}
set kind_seen [dict create]
set failing 0
foreach endpoint $endpoints {
  dict set kind_seen [lindex $endpoint 4] 1
  if {[lindex $endpoint 0] < 0} {
    incr failing
  }
}
foreach kind $kinds {
  if {![dict exists $kind_seen $kind]} {
    error "endpoint_slack: no timed endpoint of the $kind kind"
  }
}

set worst_slack [sta::worst_slack -corner ss -max]
if {abs($worst_slack - [lindex $endpoints 0 0]) > 0.01} {
  error "endpoint_slack: worst endpoint [lindex $endpoints 0 0] ps, but sta::worst_slack $worst_slack ps"
}

# Histogram bins of 25 ps from the worst slack up to 150 ps, the same for every group, with the edges on
# multiples of 25 ps so that one edge is 0 ps
set bin_width 25.0
set bin_top 150.0
set bin_low [expr {min(floor([lindex $endpoints 0 0] / $bin_width) * $bin_width, $bin_top - $bin_width)}]
set bin_count [expr {int(round(($bin_top - $bin_low) / $bin_width)) + 1}]

proc group_figures {slacks} {
  global bin_low bin_width bin_count
  set bins [lrepeat $bin_count 0]
  set failing 0
  set total 0.0
  foreach slack $slacks {
    set bin [expr {min(int(floor(($slack - $bin_low) / $bin_width)), $bin_count - 1)}]
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  return [list [llength $slacks] [tcl::mathfunc::min {*}$slacks] $failing $total $bins]
}

# Groups of one field (3 unit, 4 kind) in a given order, with the whole block last
proc group_table {field order title} {
  global endpoints bin_low bin_width bin_count
  set members [dict create]
  foreach endpoint $endpoints {
    dict lappend members [lindex $endpoint $field] [lindex $endpoint 0]
  }
  set header [format "%-22s %9s %9s %7s %11s" $title endpoints "worst ps" "below 0" "TNS ps"]
  set bin_header [format "%-22s" $title]
  for {set bin 0} {$bin < $bin_count - 1} {incr bin} {
    append bin_header [format " %6s" [format %+.0f [expr {$bin_low + $bin * $bin_width}]]]
  }
  append bin_header [format " %6s" [format ">=%+.0f" [expr {$bin_low + ($bin_count - 1) * $bin_width}]]]
  set summary [list $header [string repeat - [string length $header]]]
  set histogram [list $bin_header [string repeat - [string length $bin_header]]]
  foreach group [concat $order [lsort [dict keys $members]]] {
    if {![dict exists $members $group]} {
      continue
    }
    lassign [group_figures [dict get $members $group]] count worst failing total bins
    lappend summary [format "%-22s %9d %9.1f %7d %11.1f" $group $count $worst $failing $total]
    set line [format "%-22s" $group]
    foreach number $bins {
      append line [format " %6d" $number]
    }
    lappend histogram $line
    dict unset members $group
  }
  set all {}
  foreach endpoint $endpoints {
    lappend all [lindex $endpoint 0]
  }
  lassign [group_figures $all] count worst failing total bins
  lappend summary [format "%-22s %9d %9.1f %7d %11.1f" all $count $worst $failing $total]
  set line [format "%-22s" all]
  foreach number $bins {
    append line [format " %6d" $number]
  }
  lappend histogram $line
  return [list $summary $histogram]
}

# Place of a pin's instance, or of a port's pin, in um
proc place_of {pin} {
  global block units
  if {[$pin is_top_level_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL"} {
      error "endpoint_slack: no port [get_full_name $pin] in the database"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  }
  return [format "%.1f, %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

set report [open $::env(REPORT) w]
puts $report "Setup slack at SS of every timed endpoint, func mode, clk period $period ps"
puts $report ""
puts $report "Database  $::env(ODB)"
puts $report "SPEF      $::env(SPEF)"
puts $report "SDC       $::env(SDC)"
puts $report ""
puts $report [format "%d endpoints in the timing graph, %d timed and %d with no fanout and no check:" \
  [sta::endpoint_count] $timed_count [llength $untimed]]
puts $report "  [join [lsort -dictionary $untimed] "\n  "]"
puts $report [format "Worst %.1f ps, %d endpoints below 0 ps" $worst_slack $failing]
puts $report ""

puts $report "Kinds, by the first rule that matches"
puts $report ""
puts $report "  output port            the endpoint is an output port"
puts $report "  cmp_resp_ready         the worst path starts at port cmp_resp_ready"
puts $report "  input port             the worst path starts at another input port"
puts $report "  clock-gate enable      ENA pin of an ICG cell"
puts $report "  SRAM input             input pin of a fakeram or fakeregfile macro"
puts $report "  SRAM read              the worst path starts at a macro output"
puts $report "  scan input             SI pin of a scan flop, whose shift path func mode still times"
foreach {kind names} $register_kinds {
  set line [format "  %-22s registers" $kind]
  foreach name $names {
    if {[string length "$line $name"] > 110} {
      puts $report $line
      set line [string repeat " " 34]
    }
    append line " $name"
  }
  puts $report $line
}
puts $report "  other register         every other register pin"
puts $report ""
puts $report "The register u_directory.g_tag\[*\].u_tag.we is wb_tag_sram_we, named after the wrapper port that it drives."
puts $report ""

lassign [group_table 3 {} unit] unit_summary unit_histogram
lassign [group_table 4 $kinds kind] kind_summary kind_histogram
puts $report "By unit (first level of the endpoint's instance name)"
puts $report ""
puts $report [join $unit_summary "\n"]
puts $report ""
puts $report "By kind"
puts $report ""
puts $report [join $kind_summary "\n"]
puts $report ""
puts $report "Endpoints by unit in 25 ps bins of slack, each bin from its lower edge in ps"
puts $report ""
puts $report [join $unit_histogram "\n"]
puts $report ""
puts $report "Endpoints by kind in 25 ps bins of slack, each bin from its lower edge in ps"
puts $report ""
puts $report [join $kind_histogram "\n"]
puts $report ""

puts $report "The 20 worst endpoints, with the place of their start and end instance in um"
puts $report ""
set header [format "%4s %8s  %-44s %-13s %-19s %-14s  %-44s %-14s" # "slack ps" endpoint unit kind "end x, y" \
  startpoint "start x, y"]
puts $report $header
puts $report [string repeat - [string length $header]]
set rank 0
foreach endpoint [lrange $endpoints 0 19] {
  lassign $endpoint slack name start unit kind pin start_pin
  puts $report [format "%4d %8.1f  %-44s %-13s %-19s %-14s  %-44s %-14s" [incr rank] $slack $name $unit $kind \
    [place_of $pin] $start [place_of $start_pin]]
}
puts $report ""

# Full worst path of the five worst endpoints
set rank 0
foreach endpoint [lrange $endpoints 0 4] {
  lassign $endpoint slack name start unit kind pin
  sta::redirect_string_begin
  report_checks -path_delay max -corner ss -to $pin -format full_clock_expanded -fields {fanout cap slew} -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {slack} $text]} {
    error "endpoint_slack: no path report for $name"
  }
  puts $report "Worst path [incr rank] of 5, to $name"
  puts $report $text
}
close $report

# Every timed endpoint, worst first, beside the report
set list_file "[file rootname $::env(REPORT)]_all.txt"
set listing [open $list_file w]
puts $listing [format "%9s  %-22s %-22s %-50s %s" "slack ps" unit kind endpoint startpoint]
foreach endpoint $endpoints {
  lassign $endpoint slack name start unit kind
  puts $listing [format "%9.1f  %-22s %-22s %-50s %s" $slack $unit $kind $name $start]
}
close $listing

puts [format "endpoint_slack: clk %s ps, %d timed endpoints, worst %.1f ps at %s, %d below 0 ps" $period \
  $timed_count $worst_slack [lindex $endpoints 0 1] $failing]
foreach line [lrange $kind_summary 2 end] {
  puts "endpoint_slack: $line"
}
