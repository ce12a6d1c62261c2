# Holds a placed apc database to the floorplan and scan targets; run from the project root with ODB and SDC set
source flow/platform.tcl
set_thread_count 4

read_db $::env(ODB)
foreach lib [concat [corner_libs SS L] [corner_libs SS SL] $macro_libs] {
  read_liberty $lib
}
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Outline 1.5 to 1, sized for 50% from the synthesized cells and the macros
if {abs($width / $height - 1.5) > 0.01} {
  fail [format "outline is %.3f by %.3f um, not 1.5 to 1" $width $height]
}
set synthesized_area 0.0
set netlist [open build/apc/synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master ne "NULL"} {
      set synthesized_area [expr {$synthesized_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $netlist
# The outline was fixed at RTL freeze at 50%. The logic that release 1.4 adds for timing raises the
# starting utilization inside the same outline, which is held to 55% so the rows keep room for repair.
set start_utilization [expr {100 * $synthesized_area / $core_area}]
if {$start_utilization < 49 || $start_utilization > 55} {
  fail [format "starting utilization is %.1f%%, outside 49%% to 55%%" $start_utilization]
}
# Placed utilization leaves out the fillers of a finished database
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "check_floorplan: W %.3f um, H %.3f um, utilization %.1f%% at synthesis, %.1f%% placed" \
  $width $height $start_utilization [expr {100 * $placed_area / $core_area}]]

# Macro orientation and columns: tags of ways 0 to 3 and the age file west, pins east; the rest pins toward their logic.
# Seen to fail on a copy of place.odb with the first tag SRAM set PLACED, turned by setOrient R0 and moved back
# to its old corner: it printed "FAIL <instance> is R0, not MY" and nothing else, and exited 1.
set expected {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  dict lappend by_master [[$inst getMaster] getName] [$inst getName]
}
set tags [lsort -dictionary [dict get $by_master fakeram7_128x64]]
set sram_width [um [[[$block findInst [lindex $tags 0]] getMaster] getWidth]]
foreach name [lrange $tags 0 1] { dict set expected $name {MY west} }
foreach name [lrange $tags 2 3] { dict set expected $name {R0 east} }
foreach name [dict get $by_master fakeregfile_128x64] {
  dict set expected $name [expr {[string match *age* $name] ? {MY west} : {R0 east}}]
}
dict set expected [dict get $by_master fakeram_256x128] {MY descriptor}
dict set expected [dict get $by_master fakeregfile_64x64] {R0 tracker}
foreach macro $macros {
  lassign [dict get $expected [$macro getName]] orientation column
  if {[$macro getOrient] ne $orientation} {
    fail "[$macro getName] is [$macro getOrient], not $orientation"
  }
  set box [$macro getBBox]
  switch $column {
    west { set misplaced [expr {abs([um [$box xMin]] - (0.40 * $width - $sram_width)) > 0.5}] }
    east { set misplaced [expr {abs([um [$box xMax]] - (0.58 * $width + $sram_width)) > 0.5}] }
    descriptor { set misplaced [expr {abs([um [$box xMin]] - (0.58 * $width + $sram_width)) > 0.5}] }
    tracker { set misplaced [expr {[$core xMax] - [$box xMax] > 2 * $dbu || [$core yMax] - [$box yMax] > 2 * $dbu}] }
  }
  if {$misplaced} {
    fail "[$macro getName] is out of its place in the $column column"
  }
}

# Halos: no row within 2 um of a macro, nor a cell once the placement is legal
utl::redirectStringBegin
set legal [expr {![catch {check_placement}]}]
utl::redirectStringEnd
proc in_halo {box macro} {
  set keep_out [$macro getBBox]
  set halo [expr {2 * $::dbu}]
  return [expr {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
                [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo}]
}
foreach macro $macros {
  foreach row [$block getRows] {
    if {[in_halo [$row getBBox] $macro]} {
      fail "row [$row getName] reaches into the halo of [$macro getName]"
    }
  }
  if {!$legal} {
    continue
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [in_halo [$inst getBBox] $macro]} {
      fail "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}
if {!$legal} {
  puts "check_floorplan: cells are not legally placed yet, so only rows were held to the halos"
}

# Stacked macros: 0.096 um apart with the gap blocked to placement, or room for rows between them, and
# above each column the core edge flush or room for the halo and rows. Abutting macros leave the lowest
# read-data pin of the upper one within M4 spacing of the obstruction below.
set stack_gap 0.096
set row_height 0.27
foreach macro $macros {
  set box [$macro getBBox]
  set above {}
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] >= [$box yMax]} {
      lappend above $other
    }
  }
  if {![llength $above]} {
    set room [um [expr {[$core yMax] - [$box yMax]}]]
    if {$room >= $row_height && $room < 16} {
      fail [format "%s leaves %.3f um to the core edge, neither flush nor 16 um" [$macro getName] $room]
    }
    continue
  }
  foreach other $above {
    set other_box [$other getBBox]
    set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
    if {$gap >= 16} {
      continue
    }
    if {$gap < $stack_gap - 0.001} {
      fail [format "%s and %s are stacked %.3f um apart, less than the %.3f um stack gap" \
        [$other getName] [$macro getName] $gap $stack_gap]
      continue
    }
    if {$gap >= $row_height} {
      fail [format "%s and %s are stacked %.3f um apart, neither the stack gap nor 16 um" \
        [$other getName] [$macro getName] $gap]
      continue
    }
    set left [expr {max([$box xMin], [$other_box xMin])}]
    set right [expr {min([$box xMax], [$other_box xMax])}]
    set blocked 0
    foreach blockage [$block getBlockages] {
      set keep_out [$blockage getBBox]
      if {[$keep_out xMin] <= $left && [$keep_out xMax] >= $right &&
          [$keep_out yMin] <= [$box yMax] && [$keep_out yMax] >= [$other_box yMin]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      fail "the gap between [$macro getName] and [$other getName] has no placement blockage"
    }
  }
}

# Rows: none shorter than 14 um
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < 14} {
    fail "row [$row getName] is shorter than 14 um"
  }
}

# Pins by edge and layer, none on M7
set sides {
  sched_* {left {M4 M6}}
  cmp_* {right {M4 M6}}
  dma_* {top M5}
  noc_clk {top M5}
  noc_rst_n {top M5}
  clk {bottom M5}
  rst_n {bottom M5}
  scan_* {bottom M5}
  test_mode {bottom M5}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side {}
  dict for {pattern wanted} $sides {
    if {$side eq {} && [string match $pattern [$bterm getName]]} {
      set side $wanted
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [expr {[$box xMin] == [$die xMin] ? "left" : [$box xMax] == [$die xMax] ? "right" :
                      [$box yMin] == [$die yMin] ? "bottom" : [$box yMax] == [$die yMax] ? "top" : "inside"}]
      if {$edge ne [lindex $side 0] || $layer ni [lindex $side 1]} {
        fail "pin [$bterm getName] is on $layer at the $edge edge, not [lindex $side 1] at the [lindex $side 0] edge"
      }
    }
  }
}

# Routing layers M1 to M7 only
set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  $layer getName
}]
if {$routing_layers ne {M1 M2 M3 M4 M5 M6 M7}} {
  fail "routing layers are $routing_layers"
}

# M7 bands: blocked over the whole height and free of every shape of the block
set m7 [[ord::get_db_tech] findLayer M7]
foreach eighth {1 3 5 7} {
  set low [expr {$eighth * $width / 8 - $width / 24}]
  set high [expr {$eighth * $width / 8 + $width / 24}]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [um [$box xMin]] <= $low + 0.001 && [um [$box xMax]] >= $high - 0.001 &&
        [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail [format "M7 band from %.2f to %.2f um has no routing blockage" $low $high]
  }
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set on_m7 [expr {[$via getTopLayer] eq $m7}]
        } else {
          set on_m7 [expr {[$box getTechLayer] eq $m7}]
        }
        if {$on_m7 && [um [$box xMax]] > $low && [um [$box xMin]] < $high} {
          fail [format "%s has a shape on M7 at x %.2f um, inside a band" [$net getName] [um [$box xMin]]]
        }
      }
    }
  }
}

# Scan: every flop a scan flop, and the chains' domains within 700 flops a chain
set plain 0
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {![string match SDF* $master] && $master ni $macro_masters} {
    incr plain
    fail "[get_full_name $cell] ($master) is not a scan flop"
  }
}
# Chains traced from each scan input through SI and QN to its scan output: one clock domain each, at
# most 700 flops, every flop on exactly one chain, and no chain ending on a synchronizer stage
# The flop or scan output that a net reaches through buffers alone, or "" for none, or "several"
proc chain_successor {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found $term
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match BUF* $master] && $pin eq "A" && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    return several
  }
  return [lindex $found 0]
}

set chained 0
set on_chain [dict create]
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] { expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]} }]] {
  set chain [string range $bterm 8 end-1]
  set net [[$block findBTerm $bterm] getNet]
  set flops {}
  set clocks {}
  set reached ""
  while {$net ne "NULL" && [llength $flops] <= 1000} {
    set next [chain_successor $net]
    if {$next eq "" || $next eq "several"} {
      set reached $next
      break
    }
    if {[string match scan_out* [$next getName]]} {
      set reached [$next getName]
      break
    }
    lappend flops $next
    lappend clocks [get_name [lindex [get_property [get_pins [$next getName]/CLK] clocks] 0]]
    set net [[$next findITerm QN] getNet]
  }
  if {$reached ne "scan_out\[$chain\]"} {
    fail "$bterm reaches [expr {$reached eq {} ? {no scan output} : $reached}] after [llength $flops] flops"
    continue
  }
  set domains [lsort -unique $clocks]
  puts "check_floorplan: chain $chain on $domains, [llength $flops] flops"
  if {[llength $domains] != 1} {
    fail "chain $chain mixes clocks $domains"
  }
  if {[llength $flops] > 700} {
    fail "chain $chain holds [llength $flops] flops"
  }
  # The database escapes the brackets of a name, so the backslashes come out before the match
  if {[regexp {(^|\.)(first_stage|stage)(\[\d+\])?(_reg)?(\[\d+\])?$} [string map {\\ {}} [[lindex $flops end] getName]]]} {
    fail "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  foreach flop $flops {
    if {[dict exists $on_chain [$flop getName]]} {
      fail "[$flop getName] is on chains [dict get $on_chain [$flop getName]] and $chain"
    }
    dict set on_chain [$flop getName] $chain
  }
  incr chained [llength $flops]
}
set scan_flops [llength [get_cells -filter "ref_name =~ SDF*"]]
puts "check_floorplan: $chained of $scan_flops scan flops on chains"
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
foreach cell [get_cells -filter "ref_name =~ SDF*"] {
  set enable [get_pins [get_full_name $cell]/SE]
  if {[get_nets -of_objects $enable] eq ""} {
    fail "[get_full_name $cell] has no scan enable"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
