# Chain order rules shared by stitching after placement and reordering on the clock tree

# Serpentine order within one stripe: up the west half in rows of 5.4 um, down the east half
proc serpentine_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set row [expr {int(5.4 * $::dbu)}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {up down} {
    set keyed {}
    foreach flop $part {
      lassign $flop inst x y
      set band [expr {$y / $row}]
      if {$direction eq "down"} {
        set band [expr {-$band}]
      }
      set along [expr {($band % 2) ? -$x : $x}]
      lappend keyed [list $band $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# A chain never ends on a synchronizer stage, where shift data would arrive with the crossing's timing.
# The database escapes the brackets of a name (stage\[0\]_reg); without taking the backslashes out, the
# pattern missed every indexed stage, and in r15 and r20 chain 9 ended on u_core_reset.stage[0].
proc is_synchronizer {inst} {
  return [regexp {(^|\.)(first_stage|stage)(\[\d+\])?(_reg)?(\[\d+\])?$} [string map {\\ {}} [$inst getName]]]
}

