# Liberty timing view of apc at one corner (env CORNER: SS or FF), from the final database and its SPEF.
# Each corner is written in a session of its own: with several loaded, the fast view takes the slow
# clock-to-output.
source flow/platform.tcl
set_thread_count 4

set out_dir build/apc
set corner $::env(CORNER)
read_db $out_dir/final.odb
foreach lib [concat [corner_libs $corner L] [corner_libs $corner SL] $macro_libs] {
  read_liberty $lib
}

# The view is written without port drivers, which write_timing_model would count into every arc
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(SDC)
read_spef $out_dir/final.spef

# write_timing_model puts the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name apc_[string tolower $corner] $out_dir/apc_[string tolower $corner].lib
