# Pin placement within the edge constraints that the floorplan keeps in the database, run again once the cells are placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Edge stretches behind a macro flush to that edge carry no pins
set excluded {}
set core_box [$block getCoreArea]
set die_box [$block getDieArea]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set x0 [expr {max(double([$box xMin]) / $dbu - 2, 0.0)}]
  set x1 [expr {min(double([$box xMax]) / $dbu + 2, double([$die_box xMax]) / $dbu)}]
  set y0 [expr {max(double([$box yMin]) / $dbu - 2, 0.0)}]
  set y1 [expr {min(double([$box yMax]) / $dbu + 2, double([$die_box yMax]) / $dbu)}]
  if {[$box yMin] - [$core_box yMin] < 2 * $dbu} { lappend excluded -exclude bottom:$x0-$x1 }
  if {[$core_box yMax] - [$box yMax] < 2 * $dbu} { lappend excluded -exclude top:$x0-$x1 }
  if {[$box xMin] - [$core_box xMin] < 2 * $dbu} { lappend excluded -exclude left:$y0-$y1 }
  if {[$core_box xMax] - [$box xMax] < 2 * $dbu} { lappend excluded -exclude right:$y0-$y1 }
}
place_pins -hor_layers M4 -ver_layers M5 {*}$excluded
