# Copy of a routed apc database with one signal net given an M6 to M7 via and an M7 segment inside the band at 5W/8
set source [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/apc/route.odb"}]
set target [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/cases/track_account/band_signal_wire.odb"}]
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed $net
    break
  }
}
if {$routed eq {}} {
  utl::error FLW 90 "$source holds no routed signal net"
}

# 5 um long on the band's centre line, from a via that lands on M6
set tech [ord::get_db_tech]
set x [expr {[$die xMin] + 5 * [$die dx] / 8}]
set y [expr {[$die yMin] + [$die dy] / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$routed getWire]
$encoder newPath [$tech findLayer M6] ROUTED
$encoder addPoint [expr {$x - $dbu}] $y
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA67]
$encoder addPoint $x [expr {$y + 5 * $dbu}]
$encoder end
puts [format "band_signal_wire: %s on M7 at x %.3f um" [$routed getName] [expr {double($x) / $dbu}]]

file mkdir [file dirname $target]
write_db $target
