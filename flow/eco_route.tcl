# Detailed routing of the ECO's repaired database (eco_repaired.odb), written as eco.odb. Only nets
# without wires are routed: the ECO's changed and new nets, kept nets whose wire is cut over one of
# their own pins, the nets on the pins listed in env ECO_RIPUP (instance/pin names from earlier
# DRT-1231 stops, separated by spaces), or with ECO_RIPUP_ALL=1 every signal net, each routed again
# along its global route.
source flow/platform.tcl
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 8}]

set out_dir build/apc
set reports $out_dir/reports
file mkdir $reports

source flow/stage.tcl
read_stage $out_dir/eco_repaired.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
source flow/constraints.tcl
read_constraints
source $kit_dir/setRC_m7.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  utl::error FLW 60 "eco_repaired.odb holds no global routes"
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    return 1
  }
  return 0
}

# Nets on the pins of earlier stops. The names come as the router prints them, so they are split on
# spaces only and never read as a Tcl list.
set ripped 0
set pins {}
if {[info exists ::env(ECO_RIPUP)]} {
  set pins [lsearch -all -inline -not -exact [split [string trim $::env(ECO_RIPUP)] " "] ""]
}
foreach pin $pins {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 61 "ECO_RIPUP names $pin, whose instance is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 62 "ECO_RIPUP names $pin, which is no connected pin"
  }
  incr ripped [destroy_wire [$iterm getNet]]
}
if {[info exists ::env(ECO_RIPUP_ALL)] && $::env(ECO_RIPUP_ALL) == 1} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      incr ripped [destroy_wire $net]
    }
  }
}
puts "eco: [llength $pins] pins of earlier router stops, $ripped more nets lose their wires"

# Kept nets whose wire is cut on a gcell line over one of their own pins lose their wires and are
# routed again from their guides. The router splits a wire where it crosses the edge of a worker, and
# worker edges lie on gcell lines. When such a cut falls on a pin's M2 shape and every access point of
# the pin lies beyond it, the worker on the near side takes the pin from the cut end, finds none of its
# access points in its box and stops with DRT-1231. r27's route.odb held four such cuts: the three
# pins of its round 1 stops and word[54]_reg/D in the descriptor FIFO.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 63 "eco_repaired.odb holds no gcell grid"
}
foreach x [$grid getGridX] {
  set grid_x($x) 1
}
foreach y [$grid getGridY] {
  set grid_y($y) 1
}
set decoder [odb::dbWireDecoder]
set cut_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }

  # Segment ends without extension on a gcell line across the segment
  set cuts {}
  set layer ""
  set last {}
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set ext ""
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if {[llength $last]} {
        lassign $last last_x last_y last_ext
        if {$last_y == $y} {
          set on_line [info exists grid_x($x)]
          set last_on_line [info exists grid_x($last_x)]
        } else {
          set on_line [info exists grid_y($y)]
          set last_on_line [info exists grid_y($last_y)]
        }
        if {$ext eq "0" && $on_line} {
          lappend cuts [list $layer $x $y]
        }
        if {$last_ext eq "0" && $last_on_line} {
          lappend cuts [list $layer $last_x $last_y]
        }
      }
      set last [list $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
      } else {
        set via [$decoder getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      if {[llength $last]} {
        lset last 2 ""
      }
    }
  }
  if {![llength $cuts]} {
    continue
  }

  # A cut inside a pin shape of the net on the same layer
  set cut_pin ""
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape pin_layer box
      foreach cut $cuts {
        lassign $cut cut_layer x y
        if {$cut_layer eq [$pin_layer getName] && $x >= [$box xMin] && $x <= [$box xMax] &&
            $y >= [$box yMin] && $y <= [$box yMax]} {
          set cut_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $cut_layer ($x, $y)"
        }
      }
    }
  }
  if {$cut_pin ne ""} {
    puts "eco: [$net getName] is cut over $cut_pin"
    odb::dbWire_destroy $wire
    incr cut_nets
  }
}
puts "eco: $cut_nets kept nets cut on a gcell line over their own pins lose their wires"

# Clock nets that keep their wires lose their non-default rule while the router runs, and get it back
# before the database is written. The router tapers such a net to the default rule at its pins, but
# reads the taper back as the full rule, so every kept clock pin would count as a spacing violation
# and the clock nets around it would be routed again.
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ndr_nets $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "eco: [expr {[llength $ndr_nets] / 2}] kept clock nets checked at the default rule"

file delete -force $reports/eco_drc.rpt
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc $reports/eco_drc.rpt
foreach {net rule} $ndr_nets {
  $net setNonDefaultRule $rule
}
check_antennas -report_file $reports/eco_antennas.txt

set drc_count 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc_file [open $reports/eco_drc.rpt]
  set drc_count [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
}
puts "eco: $drc_count routing violations"

write_db $out_dir/eco.odb
