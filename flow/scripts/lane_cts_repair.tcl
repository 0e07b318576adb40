# Lane clock tree completion and repair

set block [ord::get_db_block]

# Trace a leaf net up to the clock port through buffers only
proc reaches_port_ungated {net clock_net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock_net} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match CLKBUF* [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Collect the ungated leaf nets with their driver places
# A leaf net drives at least one scan flop and reaches the clock port through
# tree buffers alone.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {!$flops} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $net $x $y]
}
if {![llength $leaves]} {
  utl::error FLW 952 "No clock leaf net drives a scan flop"
}

# Hang each SRAM clock pin on the nearest ungated leaf
foreach entry $::lane_sram_clocks {
  lassign $entry inst_name clock_net
  set iterm [[$block findInst $inst_name] findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best "NULL"
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best ne "NULL" && $distance >= $best_distance} continue
    if {![reaches_port_ungated $net $clock_net]} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq "NULL"} {
    utl::error FLW 953 "No ungated clock leaf for $inst_name"
  }
  $iterm connect $best
  puts [format "Lane clock: %s on leaf %s, %.1f um from its driver" $inst_name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Read the constraints again with the built tree
# The port budgets count from the mean register clock arrival, which exists
# only now. scan_en is freed again as at the floorplan.
set ::clock_tree_built 1
source $::env(LANE_CTS_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup -digits 1
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -clocks clk -digits 1
