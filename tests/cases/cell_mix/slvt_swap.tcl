# Copy of an apc database with LVT cells swapped to their SLVT twins until SLVT is 30% of the standard cells
set source [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/apc/place.odb"}]
set target [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/cases/cell_mix/slvt_swap.odb"}]
read_db $source
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend cells $inst
  }
}
set slvt [llength [lsearch -all -regexp [lmap inst $cells { [$inst getMaster] getName }] {_SL$}]]
set wanted [expr {int(ceil(0.30 * [llength $cells])) - $slvt}]

# Same footprint in ASAP7, so the placement stays legal
set swapped 0
foreach inst $cells {
  if {$swapped >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
if {$swapped < $wanted} {
  utl::error FLW 89 "Only $swapped of $wanted cells found an SLVT twin"
}
puts "slvt_swap: $swapped of [llength $cells] cells swapped to SLVT, $slvt were SLVT already"
file mkdir [file dirname $target]
write_db $target
