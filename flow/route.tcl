# Detailed routing of apc on the global routes, M2 to M7, with antenna repair afterwards
source flow/platform.tcl
set_thread_count 12

set out_dir build/apc
set reports $out_dir/reports
file mkdir $reports

# Routing starts only from a layout that met setup at SS before it, at placement with ideal clocks
# and on the tree after its repair, because each later stage has lost slack (r27 went from +12.9 ps at
# placement to -61.1 ps routed). ROUTE_UNGATED=1 routes a trial all the same.
set place_file [open $reports/place_summary.txt]
set place_text [read $place_file]
close $place_file
set tree_file [open $reports/cts_slack.txt]
set tree_text [read $tree_file]
close $tree_file
if {![regexp -line {^worst setup slack \(ps\) +(\S+)$} $place_text -> place_setup] ||
    ![regexp -line {^setup at SS, after repair (\S+) ps} $tree_text -> tree_setup]} {
  utl::error FLW 51 "The placement or tree stage's report gives no setup slack"
}
puts "route: setup at SS $place_setup ps at placement, $tree_setup ps on the tree after repair"
if {($place_setup < 0 || $tree_setup < 0) && !([info exists ::env(ROUTE_UNGATED)] && $::env(ROUTE_UNGATED) == 1)} {
  utl::error FLW 52 "Setup at placement or on the tree is below 0 ps, so the layout is not routed"
}

source flow/stage.tcl
read_stage $out_dir/global_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints
source $kit_dir/setRC_m7.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  utl::error FLW 50 "global_route.odb holds no global routes"
}

set route_args [list -droute_end_iter 64 -verbose 1 \
  -output_drc $reports/route_drc.rpt -output_maze $out_dir/route_maze.log]
detailed_route {*}$route_args

# Antennas that the global estimate missed, with the changed nets routed again
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/route_antennas.txt]} {incr round} {
  repair_antennas -ratio_margin 20
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/route_antennas.txt

set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
  set drc_file [open $reports/route_drc.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
}
puts "route: $drc_count routing violations"

write_db $out_dir/route.odb
