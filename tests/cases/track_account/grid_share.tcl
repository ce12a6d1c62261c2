# Copy of a routed apc database with 20 more VSS straps on M7 between the first two bands
set source [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/apc/route.odb"}]
set target [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/cases/track_account/grid_share.odb"}]
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# 0.544 um wide at a pitch of 1 um from 1 um past the first band, each taking about 11 tracks
set first [expr {[$die xMin] + [$die dx] / 8 + [$die dx] / 24 + $dbu}]
set half_width [expr {round(0.272 * $dbu)}]
set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
for {set strap 0} {$strap < 20} {incr strap} {
  set centre [expr {$first + $strap * $dbu}]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M7] [expr {$centre - $half_width}] [$core yMin] \
    [expr {$centre + $half_width}] [$core yMax] STRIPE
}
puts [format "grid_share: 20 VSS straps on M7 from x %.3f um" [expr {double($first) / $dbu}]]

file mkdir [file dirname $target]
write_db $target
