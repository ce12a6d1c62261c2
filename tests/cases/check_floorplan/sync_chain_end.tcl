# Bad input for scripts/check_floorplan.tcl: the placed database with the reset synchronizer's first
# stage moved to the end of its scan chain. u_core_reset.stage[0]_reg leaves its place, follows the
# chain's last flop and takes over the scan output, so check_floorplan must fail with
# "chain N ends on the synchronizer stage u_core_reset.stage\[0\]_reg".
source flow/platform.tcl
read_db build/apc/place.odb
set block [ord::get_db_block]
set sync_name {u_core_reset.stage\[0\]_reg}
set sync [$block findInst $sync_name]
if {$sync eq "NULL"} {
  error "sync_chain_end: no instance $sync_name"
}

# The chain that holds the stage, in shift order
set members [dict create]
set chains [open build/apc/scan_chains_place.txt]
foreach line [split [read $chains] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign [split $line " "] chain position name
  dict lappend members $chain [list $position $name]
}
close $chains
set order {}
dict for {chain entries} $members {
  set names [lmap entry [lsort -integer -index 0 $entries] { lindex $entry 1 }]
  if {[lsearch -exact $names $sync_name] >= 0} {
    set order $names
    break
  }
}
set at [lsearch -exact $order $sync_name]
if {$at < 0} {
  error "sync_chain_end: $sync_name is on no chain"
}
if {$at == [llength $order] - 1} {
  error "sync_chain_end: $sync_name already ends chain $chain"
}

# Its successor takes its shift input, and it takes the last flop's output
set next [$block findInst [lindex $order [expr {$at + 1}]]]
set last [$block findInst [lindex $order end]]
set sync_in [[$sync findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $sync_in
set last_net [[$last findITerm QN] getNet]
[$sync findITerm SI] disconnect
[$sync findITerm SI] connect $last_net

# The scan output hangs on the last flop's net, directly or through buffers: the load on that net
# moves to the stage's output
set load [$block findBTerm "scan_out\[$chain\]"]
set net [$load getNet]
while {$net ne $last_net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "sync_chain_end: scan_out\[$chain\] is not reached from [$last getName] through buffers"
  }
  set load [$driver findITerm A]
  set net [$load getNet]
}
set sync_out [[$sync findITerm QN] getNet]
$load disconnect
$load connect $sync_out
puts "sync_chain_end: $sync_name moved from position $at to the end of chain $chain"

file mkdir build/check_floorplan_case
write_db build/check_floorplan_case/sync_chain_end.odb
