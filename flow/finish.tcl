# Finishing of apc: fillers, extraction, final database, netlist, DEF, SPEF, SDC and LEF abstract
source flow/platform.tcl
set_thread_count 4

set out_dir build/apc
set reports $out_dir/reports
file mkdir $reports

source flow/stage.tcl
read_stage $out_dir/eco.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC)

# Fillers in every free site; they carry only the rails, so the routing stands
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Final database and hand-off views, written before extraction, which drops the router's patches.
# The SDC is written as read, with the tree's reference pins resolved.
write_db $out_dir/final.odb
write_verilog $out_dir/final.v
write_def $out_dir/final.def
write_sdc -no_timestamp $out_dir/apc.sdc
write_abstract_lef -bloat_occupied_layers $out_dir/apc.lef

# Extraction with the kit's rules, one process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef -corner ss $out_dir/final.spef
read_spef -corner ff $out_dir/final.spef

report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/finish_setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $reports/finish_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/finish_electrical.txt
set figures [list [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
  [sta::worst_slack -corner ff -min] [sta::total_negative_slack -corner ff -min]]
set summary [open $reports/finish_summary.txt w]
puts $summary [format "setup at SS %.1f ps (total %.1f), hold at FF %.1f ps (total %.1f), extracted" {*}$figures]
close $summary
puts [format "finish: setup at SS %.1f ps (total %.1f), hold at FF %.1f ps (total %.1f), extracted" {*}$figures]

