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

# Clock arrival of a pin at the slow corner, in ps
proc rise_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 955 "No timing pin $pin_name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 956 "No clock arrival at $pin_name"
  }
  return [expr {[sta::Path_arrival $path] * 1e12}]
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match CLKBUF* $master]}]
}

# Scan flops below a net, through tree buffers
proc flops_below {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      } elseif {[is_clock_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $flops
}

# Time the built tree, so that every clock pin has its arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Move each clock gate to the tree level that lands its registers with the rest
# The builder clocks a gate as early as a register, so the registers behind
# it come one gate and two buffer levels late: 208 ps of skew and 10,839 hold
# buffers in the first lane tree. Each gate is moved up the register tree to
# the nearby net whose arrival best takes its own branch's delay out.
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gated $inst }
}
set flop_sum 0.0
set flop_count 0
set gated_flops {}
foreach gate $gated {
  foreach flop [flops_below [[$gate findITerm GCLK] getNet]] { dict set gated_flops [$flop getName] 1 }
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[dict exists $gated_flops [$inst getName]]} continue
  set flop_sum [expr {$flop_sum + [rise_arrival "[$inst getName]/CLK"]}]
  incr flop_count
}
set target [expr {$flop_sum / $flop_count}]
puts [format "Lane clock: %d ungated registers arrive at %.1f ps on average" $flop_count $target]

# Candidate nets on the register tree, with their driver's arrival and place
set candidates {}
foreach inst [$block getInsts] {
  if {![is_clock_buffer $inst] || ![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![reaches_port_ungated $net clk]} continue
  lassign [$inst getLocation] x y
  lappend candidates [list $net [rise_arrival "[$inst getName]/Y"] $x $y]
}

set dbu [$block getDbUnitsPerMicron]
foreach gate $gated {
  set clock_iterm [$gate findITerm CLK]
  set flops [flops_below [[$gate findITerm GCLK] getNet]]
  if {![llength $flops]} continue
  set sum 0.0
  foreach flop $flops { set sum [expr {$sum + [rise_arrival "[$flop getName]/CLK"]}] }
  set branch [expr {$sum / [llength $flops] - [rise_arrival "[$gate getName]/CLK"]}]
  set wanted [expr {$target - $branch}]
  lassign [$gate getLocation] gate_x gate_y

  # Pick the net by arrival error plus 0.3 ps a micron of wire to the gate
  set best "NULL"
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    set cost [expr {abs($arrival + 0.15 * $distance - $wanted) + 0.3 * $distance}]
    if {$best ne "NULL" && $cost >= $best_cost} continue
    set best $net
    set best_cost $cost
    set best_arrival $arrival
    set best_distance $distance
  }
  set old [[$clock_iterm getNet] getName]
  $clock_iterm disconnect
  $clock_iterm connect $best
  puts [format "Lane clock: %s branch %.1f ps, wants %.1f, moved from %s to %s (%.1f ps, %.1f um)" \
    [$gate getName] $branch $wanted $old [$best getName] $best_arrival $best_distance]
}

# Remove tree buffers left without loads
set removed 1
set removed_total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} continue
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    foreach iterm [$inst getITerms] { $iterm disconnect }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    incr removed_total
  }
}
puts "Lane clock: $removed_total tree buffers left without loads removed"
estimate_parasitics -placement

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
  # The SRAM gets a leaf buffer of its own beside the chosen leaf's driver,
  # fed from that leaf's parent, so that it arrives with the leaf's registers
  # while its pin and wire load no register's clock. Hung on the leaf itself
  # in lane-10, the score buffer's pin left a register on the same leaf at
  # 63.0 ps of clock slew at TT (limit 60).
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  $iterm connect $parent
  # insert_buffer stops on the connection made in the database alone
  # (EST-0104) until the parasitics are estimated again.
  estimate_parasitics -placement
  lassign [$leaf_driver getLocation] leaf_x leaf_y
  set sram_buffer [insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] \
    -load_pins [get_pins "$inst_name/clk"] \
    -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  puts [format "Lane clock: %s on %s beside leaf %s, fed from %s, %.1f um from its driver" $inst_name \
    [get_full_name $sram_buffer] [$best getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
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

# Give paths captured at the SRAM clock pins more hold uncertainty in the
# flow's repair only. Routing took 15 ps of hold from the edge buffers' write
# data in lane-7 (edge_wdata[13] to wd_in[13], -2.2 ps at sign-off), and the
# SRAM pins sit at the ends of long input wires. The sign-off SDC keeps 10 ps.
set sram_clock_pins {}
foreach entry $::lane_sram_clocks {
  lappend sram_clock_pins [get_pins "[lindex $entry 0]/clk"]
}
set_clock_uncertainty -hold [expr {10 + $::env(LANE_CTS_SRAM_HOLD_EXTRA)}] $sram_clock_pins
puts "Lane clock: hold uncertainty [expr {10 + $::env(LANE_CTS_SRAM_HOLD_EXTRA)}] ps on [llength $sram_clock_pins] SRAM clock pins"

# Let hold repair use the delay cells named in LANE_CTS_HOLD_CELLS, which
# the platform's list bars (*xp*). Nearly every scan shift path (QN to SI)
# needs one cell of hold delay, and BUFx2 (5 sites) gave about 10,000 of them
# in lane-11, 3.2% of the core. HB1xp67 has 4 sites and more delay.
if {[info exists ::env(LANE_CTS_HOLD_CELLS)] && $::env(LANE_CTS_HOLD_CELLS) ne ""} {
  set hold_cells [get_lib_cells -quiet $::env(LANE_CTS_HOLD_CELLS)]
  if {![llength $hold_cells]} {
    utl::error FLW 957 "No library cell matches LANE_CTS_HOLD_CELLS ($::env(LANE_CTS_HOLD_CELLS))"
  }
  unset_dont_use $hold_cells
  puts "Lane clock: hold repair may use [llength $hold_cells] library cells of $::env(LANE_CTS_HOLD_CELLS)"
}

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -clocks clk -digits 1
