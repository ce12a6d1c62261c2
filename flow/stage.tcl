# Shared by the stages from the clock tree on: the database with both corners, slack and cell counts

# Setup is judged at SS and hold at FF. The SRAMs have one view, read into both corners.
proc read_stage {odb} {
  define_corners ss ff
  read_db $odb
  foreach lib [concat [corner_libs SS L] [corner_libs SS SL] $::macro_libs] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat [corner_libs FF L] [corner_libs FF SL] $::macro_libs] {
    read_liberty -corner ff $lib
  }
}

# Worst and total setup slack at SS, then hold at FF
proc slack_figures {} {
  return [list \
    [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
    [sta::worst_slack -corner ff -min] [sta::total_negative_slack -corner ff -min]]
}

# Standard cells without taps and fill, their SLVT count, and the area of every instance
proc cell_counts {block} {
  set cells 0
  set slvt 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $area]
}
