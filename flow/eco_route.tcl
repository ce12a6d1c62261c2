# Detailed routing of the ECO's repaired database (eco_repaired.odb), written as eco.odb. Only nets
# without wires are routed: the ECO's changed and new nets, the nets on the pins listed in env ECO_RIPUP
# (instance/pin names from earlier DRT-1231 stops, separated by spaces), or with ECO_RIPUP_ALL=1 every
# signal net, each routed again along its global route.
source flow/platform.tcl
set_thread_count 8

set out_dir build/apc
set reports $out_dir/reports
file mkdir $reports

source flow/stage.tcl
read_stage $out_dir/eco_repaired.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints
source $kit_dir/setRC_m7.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  utl::error FLW 60 "eco_repaired.odb holds no global routes"
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# Nets on the pins of earlier stops. The names come as the router prints them, so they are split on
# spaces only and never read as a Tcl list.
set ripped 0
set pins {}
if {[info exists ::env(ECO_RIPUP)]} {
  set pins [lsearch -all -inline -not -exact [split [string trim $::env(ECO_RIPUP)] " "] ""]
}
foreach pin $pins {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 61 "ECO_RIPUP names $pin, whose instance is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 62 "ECO_RIPUP names $pin, which is no connected pin"
  }
  incr ripped [destroy_wire [$iterm getNet]]
}
if {[info exists ::env(ECO_RIPUP_ALL)] && $::env(ECO_RIPUP_ALL) == 1} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr ripped [destroy_wire $net]
    }
  }
}
puts "eco: [llength $pins] pins of earlier router stops, $ripped more nets lose their wires"

# Clock nets that keep their wires lose their non-default rule while the router runs, and get it back
# before the database is written. The router tapers such a net to the default rule at its pins, but
# reads the taper back as the full rule, so every kept clock pin would count as a spacing violation
# and the clock nets around it would be routed again.
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ndr_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco: [expr {[llength $ndr_nets] / 2}] kept clock nets checked at the default rule"

file delete -force $reports/eco_drc.rpt
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $reports/eco_drc.rpt
foreach {net rule} $ndr_nets {
  $net setNonDefaultRule $rule
}
check_antennas -report_file $reports/eco_antennas.txt

set drc_count 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc_file [open $reports/eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
}
puts "eco: $drc_count routing violations"

write_db $out_dir/eco.odb
