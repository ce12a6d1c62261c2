# Scan chains reordered on the built tree, sourced by the clock-tree stage before repair.
# Each chain keeps its flops, now taken leaf by leaf: the flops of one clock leaf follow each other, so
# most shift paths share their whole clock path and need no hold buffer. Only the hops between leaves
# see skew. Leaves are ordered as place ordered the flops, up the west half of the stripe and down the
# east half, by their centre.

set dbu [$block getDbUnitsPerMicron]
source flow/scan_order.tcl

set chain_file [open $out_dir/scan_chains_place.txt]
set chains [dict create]
foreach line [split [read $chain_file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line " "] chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 44 "scan_chains_place.txt names $name, which is not in the database"
  }
  dict lappend chains $chain $inst
}
close $chain_file

set hops 0
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# chain position instance, written by flow/scan_reorder.tcl"
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]

  # Leaves with their flops in place order and their centres
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend centres [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set order {}
  foreach leaf [serpentine_order $centres] {
    set placed {}
    foreach inst [dict get $leaves $leaf] {
      lappend placed [list $inst {*}[$inst getLocation]]
    }
    lappend order {*}[serpentine_order $placed]
  }
  incr hops [expr {[dict size $leaves] - 1}]

  # Chain end off the synchronizer stages
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_synchronizer [lindex $order $last]]} {
    incr last -1
  }
  if {[is_synchronizer [lindex $order $last]]} {
    utl::error FLW 45 "chain $chain has no flop to end on"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Scan output from the new last flop, through a buffer that drives the port alone. After placement
  # the port may sit on a functional net, or on a buffer that repair shares with functional loads, and
  # neither may follow the chain end.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set new_end [[[lindex $order end] findITerm QN] getNet]
  set out_net [$scan_out getNet]
  set port_driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver ne "" && [string match BUF* [[$port_driver getMaster] getName]] &&
      [llength [$out_net getITerms]] == 1} {
    [$port_driver findITerm A] disconnect
    [$port_driver findITerm A] connect $new_end
  } else {
    $scan_out disconnect
    set port_net [odb::dbNet_create $block scan_out_$chain]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $new_end
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
  }

  # Shift path through the new order, from the net that fed the old first flop
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }
}
close $chain_file
puts "cts: scan chains reordered by clock leaf, $hops shift paths between leaves"
