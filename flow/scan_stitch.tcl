# Scan chains stitched by location, sourced by the place stage after the first global placement.
# Chains 0 to 14 hold the core flops, chain 15 the NoC flops. Each chain serves one stripe of the die,
# climbs its west half and comes back down its east half, so both ends lie near the south edge where
# the scan pins are. The order is written to scan_chains_place.txt, which the clock-tree stage reorders.

set core_chains 15
set dbu [$block getDbUnitsPerMicron]
source flow/scan_order.tcl

# Scan flops by domain, with their places
set domain_flops [dict create clk {} noc_clk {}]
foreach cell [all_registers -cells -edge_triggered] {
  if {[get_property $cell ref_name] in $macro_masters} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set clocks [get_property [get_pins [get_full_name $cell]/CLK] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 40 "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops [get_name [lindex $clocks 0]] [list $inst $x $y]
}

set chains {}
set core_flops [lsort -integer -index 1 [dict get $domain_flops clk]]
set per_chain [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [serpentine_order [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
lappend chains [serpentine_order [dict get $domain_flops noc_clk]]

set chain_file [open $out_dir/scan_chains_place.txt w]
puts $chain_file "# chain position instance, written by flow/scan_stitch.tcl"
set longest 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_synchronizer [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0 || [is_synchronizer [lindex $order $last]]} {
    utl::error FLW 41 "chain $chain has no flop to end on"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  set longest [expr {max($longest, [llength $order])}]

  # Scan input through its own buffer to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_$chain]
  [$buffer findITerm Y] connect $previous
  lassign [[lindex $order 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }

  # Scan output: the last flop replaces the RTL's constant at the port, in front of the port buffer
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set port_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver ne "" && [string match BUF* [[$port_driver getMaster] getName]] &&
      [[$port_driver findITerm A] getNet] ne "NULL"} {
    set tied [[$port_driver findITerm A] getNet]
    [$port_driver findITerm A] disconnect
    [$port_driver findITerm A] connect $previous
  } else {
    set tied $out_net
    $scan_out disconnect
    $scan_out connect $previous
  }

  # Tie cells left without loads go
  foreach iterm [$tied getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] &&
        [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}
close $chain_file
puts [format "place: %d chains stitched by location, longest %d flops" [llength $chains] $longest]
if {$longest > 700} {
  utl::error FLW 43 "a scan chain holds $longest flops"
}
