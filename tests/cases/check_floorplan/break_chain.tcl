# Bad input for scripts/check_floorplan.tcl: the placed database with one scan chain cut.
# The SI pin of the 100th flop of chain 3 is taken off its chain, so check_floorplan must fail with
# "scan_in[3] reaches no scan output" and report flops on no chain.
source flow/platform.tcl
read_db build/apc/place.odb
set block [ord::get_db_block]

set chains [open build/apc/scan_chains_place.txt]
foreach line [split [read $chains] \n] {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "3" && [lindex $fields 1] eq "100"} {
    set flop [$block findInst [lindex $fields 2]]
  }
}
close $chains
[$flop findITerm SI] disconnect
puts "break_chain: SI of [$flop getName] disconnected"

file mkdir build/check_floorplan_case
write_db build/check_floorplan_case/broken_chain.odb
