# Copy of a routed apc database with a VDD strap on M7 inside the band at 3W/8
set source [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/apc/route.odb"}]
set target [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/cases/track_account/band_strap.odb"}]
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# 0.544 um wide, as the grid's straps, and 10 um long in the middle of the die
set centre [expr {[$die xMin] + 3 * [$die dx] / 8}]
set half_width [expr {round(0.272 * $dbu)}]
set bottom [expr {[$die yMin] + [$die dy] / 2}]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M7] [expr {$centre - $half_width}] $bottom \
  [expr {$centre + $half_width}] [expr {$bottom + 10 * $dbu}] STRIPE
puts [format "band_strap: VDD strap on M7 at x %.3f um" [expr {double($centre) / $dbu}]]

file mkdir [file dirname $target]
write_db $target
