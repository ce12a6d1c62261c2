# Copy of a routed apc database with the routing of one signal net removed
set source [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/apc/route.odb"}]
set target [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/cases/track_account/unrouted_net.odb"}]
read_db $source
set block [ord::get_db_block]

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
odb::dbWire_destroy [$routed getWire]
puts "unrouted_net: routing of [$routed getName] removed"

file mkdir [file dirname $target]
write_db $target
