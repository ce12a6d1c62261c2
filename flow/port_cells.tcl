# Port cells at their pins: the driver of every output and the load of every input

# A port that shares its net with other cells is first given a buffer of its own, so that the cell at
# the pin serves the port alone and the clock tree stage's scan rewiring keeps it (flow/scan_reorder.tcl
# reuses a buffer that drives only its port).
proc isolate_port {block bterm index} {
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] port_buffer_$index]
  set port_net [odb::dbNet_create $block port_net_$index]
  $bterm disconnect
  if {[$net getName] eq [$bterm getName]} {
    $net rename port_net_old_$index
    $port_net rename [$bterm getName]
  }
  $bterm connect $port_net
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  } else {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  }
  $buffer setPlacementStatus PLACED
  return $buffer
}

set clock_ports [lmap clock [all_clocks] { get_name [get_property $clock sources] }]
set core_box [$block getCoreArea]
set port_cells {}
set isolated 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      lappend loads [$iterm getInst]
    }
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    if {[llength $drivers] != 1} {
      utl::error FLW 28 "Output [$bterm getName] has [llength $drivers] drivers"
    }
    if {[llength $loads]} {
      set cell [isolate_port $block $bterm [incr isolated]]
    } else {
      set cell [lindex $drivers 0]
    }
  } else {
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] > 1} {
      set cell [isolate_port $block $bterm [incr isolated]]
    } else {
      set cell [lindex $loads 0]
    }
  }

  # Lower left corner of the cell at the point of the core nearest the pin centre
  set pin [$bterm getBBox]
  set master [$cell getMaster]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core_box xMin]), [$core_box xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core_box yMin]), [$core_box yMax] - [$master getHeight])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend port_cells [list $bterm $cell]
}
puts "place: [llength $port_cells] port cells moved to their pins, $isolated ports given a buffer of their own"

# Distance of the farthest port cell from its pin, in um along x plus y
proc port_cell_distance {port_cells} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set farthest 0
  foreach pair $port_cells {
    lassign $pair bterm cell
    set pin [$bterm getBBox]
    set box [$cell getBBox]
    set dx [expr {max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax], 0)}]
    set farthest [expr {max($farthest, $dx + $dy)}]
  }
  return [expr {double($farthest) / $dbu}]
}
