# Power of apc on the workload at the typical corner, from a placed, tree or final database
source flow/platform.tcl
set_thread_count 4

proc fail {message} {
  puts "power_estimate: FAIL $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc say {line} {
  puts $line
  puts $::report $line
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# Inputs
set odb [env_or ODB build/apc/place.odb]
set spef [env_or SPEF ""]
set saif [env_or SAIF build/power/activity/workload_run.saif]
set scope [env_or SAIF_SCOPE apc_power_tb/bench/dut]
set sdc [env_or SDC constraints/apc_func.sdc]
set limits [env_or LIMITS signoff/apc.limits.toml]
set report_file [env_or REPORT build/apc/reports/power_estimate.txt]
set min_annotated 0.90

foreach file [list $odb $saif $sdc $limits {*}$spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir [file dirname $report_file]
set report [open $report_file w]

# SRAM power on top of Liberty, per master
if {[catch {exec python3 -c {
import sys, tomllib
for master, mw in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items():
    print(master, mw)
} $limits} macro_text]} {
  fail "no \[power\] macro_mw in $limits: $macro_text"
}
set macro_adder [dict create {*}$macro_text]

# Database and typical Liberty
read_db $odb
set block [ord::get_db_block]
foreach lib [concat [corner_libs TT L] [corner_libs TT SL] $macro_libs] {
  read_liberty $lib
}

# The constraints propagate the clocks only once the tree exists, which the tree builder's buffer
# names tell here.
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}

# Parasitics
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "reading $spef: $message"
  }
  set parasitics "SPEF [file tail $spef]"
} else {
  source $kit_dir/setRC_m7.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Activity
if {[catch {read_saif -scope $scope $saif} message]} {
  fail "reading $saif: $message"
}

# Annotation
# OpenSTA gives a pin of a clock network the activity of its clock and sets the SAIF aside, and a pin
# held by case analysis is constant, so both count as annotated. The SAIF's own figures for the SRAM
# clock pins are read from the file below.
proc annotated {pin} {
  return [expr {[lindex [get_property $pin activity] 2] in {saif vcd user clock constant}}]
}

# The share is taken over the cells that the simulated netlist holds. Cells that the flow adds later
# (scan inputs of swapped flops aside, tree, repair and hold buffers) only get propagated activity and
# are counted apart.
set handle [open $saif]
set saif_text [read $handle]
close $handle
set dut_start [string first "(INSTANCE [lindex [split $scope /] end]" $saif_text]
if {$dut_start < 0} {
  fail "no scope $scope in $saif"
}
set simulated [dict create]
foreach {match name} [regexp -all -inline -start $dut_start {\(INSTANCE (\S+)} $saif_text] {
  dict set simulated [string map {\\ {}} $name] 1
}
unset saif_text

set pins 0
set annotated_pins 0
set added_pins 0
set origins [dict create]
foreach inst [get_cells *] {
  set liberty [$inst liberty_cell]
  set simulated_cell [dict exists $simulated [string map {\\ {}} [get_full_name $inst]]]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {$liberty eq "NULL"} {
      fail "no Liberty for [get_full_name $inst] ([get_property $inst ref_name])"
    }
    if {!$simulated_cell} {
      incr added_pins
      continue
    }
    incr pins
    incr annotated_pins [annotated $pin]
    dict incr origins [lindex [get_property $pin activity] 2]
  }
}
if {$pins == 0} {
  fail "no cell of $odb is a scope of $saif"
}
set share [expr {double($annotated_pins) / $pins}]

# SRAMs and their clock pins
# The kit's SRAM views mark no pin as a clock, so the clock pins are also found by name.
set clock_enables {clk ce_in rclk ren_in wclk wen_in}
proc is_clock_port {pin} {
  set port [$pin liberty_port]
  return [expr {$port ne "NULL" && ![catch {$port is_clock} clock] && $clock}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName] [[$inst getMaster] getName]
  }
}
if {[llength $macros] == 0} {
  fail "no SRAM in $odb"
}
if {[catch {exec python3 -c {
import re, sys
saif, scope, names = sys.argv[1], sys.argv[2].split("/"), set(sys.argv[3:])
duration, path = 0, []
for line in open(saif):
    match = re.match(r"^( *)\(INSTANCE (\S+)", line)
    if match:
        del path[len(match[1]) - 1:]
        path.append(match[2])
        continue
    match = re.match(r"^\(DURATION (\d+)\)", line)
    if match:
        duration = int(match[1])
    match = re.match(r"^ *\((\w+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)", line)
    if match and len(path) == len(scope) + 1 and path[:-1] == scope and path[-1] in names:
        print(f"{path[-1]}/{match[1]}", match[3], int(match[2]) / duration)
} $saif $scope {*}[lmap {name master} $macros {string map {\\ {}} $name}]} saif_text]} {
  fail "reading the SRAM pins of $saif: $saif_text"
}
set saif_pins [dict create {*}[concat {*}[lmap line [split $saif_text \n] {list [lindex $line 0] [lrange $line 1 2]}]]]
regexp {\(DURATION (\d+)\)} [exec head -c 4096 $saif] -> saif_duration

set missing {}
set macro_clock_pins {}
foreach {name master} $macros {
  if {![dict exists $macro_adder $master]} {
    fail "$master has no entry in \[power\] macro_mw of $limits"
  }
  set found 0
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set port [get_property $pin lib_pin_name]
    if {![dict exists $clock_enables $port] && ![is_clock_port $pin]} {
      continue
    }
    incr found
    dict lappend macro_clock_pins $name $pin
    if {![annotated $pin] || ![dict exists $saif_pins [string map {\\ {}} [get_full_name $pin]]]} {
      lappend missing [get_full_name $pin]
    }
  }
  if {$found == 0} {
    fail "no clock pin found on $name ($master)"
  }
}

say "power_estimate: database $odb, parasitics $parasitics, clock tree [expr {$::clock_tree_built ? {built} : {ideal}}]"
say "power_estimate: activity $saif, scope $scope"
say [format "power_estimate: %d of %d pins of simulated cells annotated (%.1f%%), %d pins of cells added by the flow" \
  $annotated_pins $pins [expr {100 * $share}] $added_pins]
say "power_estimate: pins by origin of activity: [lsort -stride 2 -index 1 -integer -decreasing $origins]"

if {[catch {sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end} power_text]} {
  fail "report_power: $power_text"
}
if {[catch {set design [sta::design_power [sta::cmd_scene]]} message]} {
  fail "report_power: $message"
}
say ""
say [string trimright $power_text]

# Groups
# design_power lists total, sequential, combinational, clock, macro and pad, each as internal,
# switching, leakage and total.
say ""
say [format "%-16s %10s %10s %10s %10s" group internal switching leakage "total mW"]
foreach group {total sequential combinational clock macro} index {0 4 8 12 16} {
  lassign [lrange $design $index [expr {$index + 3}]] internal switching leakage total
  dict set group_mw $group [expr {$total * 1e3}]
  say [format "%-16s %10s %10s %10s %10s" $group [mw $internal] [mw $switching] [mw $leakage] [mw $total]]
}

# SRAMs
proc toggles_per_cycle {pin period} {
  lassign [get_property $pin activity] density duty origin
  return [expr {$density * $period}]
}

# Toggle rates are per cycle of clk, so a free clock shows 2.00 (one rise and one fall). The first
# rate is what the power uses, the second the SAIF's own, and the enable is the SAIF's share of time
# at 1.
set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
set saif_cycles [expr {$saif_duration * 1e-12 / $period}]
proc saif_figure {name port index} {
  set key "[string map {\\ {}} $name]/$port"
  if {![dict exists $::saif_pins $key]} {
    return -
  }
  set value [lindex [dict get $::saif_pins $key] $index]
  return [format %.3f [expr {$index == 0 ? $value / $::saif_cycles : $value}]]
}
say ""
say [format "%-42s %-20s %-6s %8s %8s %8s %9s %9s" macro master pin power saif enable "liberty" "+ spec"]
set adder_mw 0.0
foreach {name master} $macros {
  set inst [get_cells $name]
  set power [expr {[lindex [sta::instance_power $inst [sta::cmd_scene]] 3] * 1e3}]
  set adder [dict get $macro_adder $master]
  set adder_mw [expr {$adder_mw + $adder}]
  set first 1
  set label [string map {\\ {}} $name]
  foreach pin [dict get $macro_clock_pins $name] {
    set port [get_property $pin lib_pin_name]
    set enable [expr {[dict exists $clock_enables $port] ? [saif_figure $name [dict get $clock_enables $port] 1] : "-"}]
    set line [format "%-42s %-20s %-6s %8.3f %8s %8s" [expr {$first ? $label : ""}] [expr {$first ? $master : ""}] \
      $port [toggles_per_cycle $pin $period] [saif_figure $name $port 0] $enable]
    if {$first} {
      append line [format " %9.3f %9.3f" $power $adder]
    }
    say $line
    set first 0
  }
}

# Units, tree and hold buffers
proc unit_of {name} {
  if {[regexp {^(clkbuf|delaybuf|sram_clock_buffer|eco_clkbuf)} $name]} {
    return "clock tree buffers"
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return "hold buffers"
  }
  if {[regexp {^([^.]+)\.} $name -> unit]} {
    return $unit
  }
  return "top level"
}
set unit_mw [dict create]
set unit_cells [dict create]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set unit [unit_of [string map {\\ {}} [get_full_name $inst]]]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {![dict exists $unit_mw $unit]} {
    dict set unit_mw $unit 0.0
  }
  dict incr unit_cells $unit
  dict set unit_mw $unit [expr {[dict get $unit_mw $unit] + $power * 1e3}]
}
say ""
say [format "%-24s %8s %10s" unit cells "mW"]
foreach {unit power} [lsort -stride 2 -index 1 -real -decreasing $unit_mw] {
  say [format "%-24s %8d %10.3f" $unit [dict get $unit_cells $unit] $power]
}
say "Units are the first level of the instance names. Cells that synthesis named _N_ have lost their hierarchy and count under top level."

# Total
set total_mw [expr {[dict get $group_mw total] + $adder_mw}]
say ""
say [format "power_estimate: total %.2f mW = %.2f mW from Liberty + %.2f mW for %d SRAMs; macro %.2f, clock %.2f, sequential %.2f, combinational %.2f mW" \
  $total_mw [dict get $group_mw total] $adder_mw [expr {[llength $macros] / 2}] \
  [expr {[dict get $group_mw macro] + $adder_mw}] [dict get $group_mw clock] [dict get $group_mw sequential] \
  [dict get $group_mw combinational]]

# Verdict
set failures {}
if {[llength $missing]} {
  lappend failures "SRAM clock pins without activity: [string map {\\ {}} [join $missing {, }]]"
}
if {$share < $min_annotated} {
  lappend failures [format "only %.1f%% of the simulated cells' pins annotated, %.0f%% needed" [expr {100 * $share}] [expr {100 * $min_annotated}]]
}
foreach failure $failures {
  say "power_estimate: FAIL $failure"
}
close $report
exit [expr {[llength $failures] > 0}]
