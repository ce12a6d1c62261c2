# Detailed routing of apc on the global routes, M2 to M7, with antenna repair afterwards
source flow/platform.tcl
set_thread_count 12

set out_dir build/apc
set reports $out_dir/reports
file mkdir $reports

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
