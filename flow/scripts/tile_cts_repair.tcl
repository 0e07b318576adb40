# Tile clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] tile_clock_common.tcl]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each lane and each bank a branch of its own from the hub
# A chain of buffers runs from the hub to each lane's and each bank's clock
# pin. The four lanes see the same short path from the middle of the column.
# The banks share one buffer at the hub, ahead of which their delay is set.
set hub $::tile_hub_net
set hub_xy [pin_centre $::tile_hub_buffer Y]
set registers_loads {}
foreach iterm [$hub getITerms] {
  if {[$iterm isInputSignal]} { lappend registers_loads [$iterm getName] }
}
foreach inst_name [concat $::tile_lane_clocks $::tile_bank_clocks] {
  [[$block findInst $inst_name] findITerm clk] connect $hub
}
estimate_parasitics -placement
set lanes_loads {}
foreach lane_name $::tile_lane_clocks {
  set branch [buffer_chain $lane_name/clk [pin_centre $lane_name clk] $hub_xy $::tile_clock_spacing 1 ${lane_name}_clk]
  lappend lanes_loads [lindex $branch end]/A
  puts [format "Tile clock: %s branch of %d buffers" $lane_name [llength $branch]]
}
set bank_heads {}
foreach bank_name $::tile_bank_clocks {
  set branch [buffer_chain $bank_name/clk [pin_centre $bank_name clk] $hub_xy $::tile_clock_spacing 1 \
    [string map {/ _} $bank_name]_clk]
  lappend bank_heads [lindex $branch end]/A
  puts [format "Tile clock: %s branch of %d buffers" $bank_name [llength $branch]]
}
set bank_buffer [insert_buffer -buffer_cell $::tile_clock_buffer -load_pins [get_pins $bank_heads] \
  -location $hub_xy -buffer_name clk_banks_buffer -net_name clk_banks]
set banks_loads [list [get_full_name $bank_buffer]/A]
estimate_parasitics -placement

# Mean clock arrival of the lanes' flops and of the bank clock pins, in ps
proc lane_flops_mean {corner} {
  set insertion [lane_insertion $::env([expr {$corner eq "slow" ? "TILE_LANE_SLOW" : "TILE_LANE_FAST"}])]
  set sum 0.0
  foreach lane_name $::tile_lane_clocks {
    set sum [expr {$sum + [latest_arrival $lane_name/clk $corner] + $insertion}]
  }
  return [expr {$sum / [llength $::tile_lane_clocks]}]
}

proc bank_clocks_mean {corner} {
  set sum 0.0
  foreach bank_name $::tile_bank_clocks {
    set sum [expr {$sum + [latest_arrival $bank_name/clk $corner]}]
  }
  return [expr {$sum / [llength $::tile_bank_clocks]}]
}

# Arrival of a branch at the slow corner
# The banks count by the corner where they stand least ahead of the
# registers, moved by their advance. Their chains are mostly wire, which is
# as slow at the fast corner as at the slow one, so a bank balanced at the
# slow corner alone came 23 ps after the registers at the fast one and missed
# the SRAM's hold on its inputs.
proc branch_arrival {branch} {
  set registers [mean_clock_arrival clk slow]
  switch $branch {
    registers { return $registers }
    lanes { return [lane_flops_mean slow] }
    banks {
      set lead [expr {min($registers - [bank_clocks_mean slow], [mean_clock_arrival clk fast] - [bank_clocks_mean fast])}]
      return [expr {$registers - $lead + $::env(TILE_CTS_BANK_ADVANCE)}]
    }
  }
}

# Bring the gated branches up to the register tree
# The builder hangs the clock gates on a tree of their own. In a build of
# commit 81fe34e their flops came 100 to 120 ps ahead of the ungated registers
# at both corners, and hold repair on the shift paths between them ran out of
# buffers at -38.6 ps. In other builds they came after them. Buffers go in
# front of each gate's clock pin while its flops lead the ungated registers'
# mean by more than half a buffer at the corner where they lead least.
proc gated_flops {gate_name} {
  set block [ord::get_db_block]
  set pending [list [[[$block findInst $gate_name] findITerm GCLK] getNet]]
  set pins {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]/CLK
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [latest_arrival $pin $corner]}] }
  return [expr {$sum / [llength $pins]}]
}

set gates {}
set gated_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[latest_arrival [$inst getName]/CLK slow rise clk] eq ""} continue
  set pins [gated_flops [$inst getName]]
  if {![llength $pins]} continue
  dict set gates [$inst getName] $pins
  incr gated_count [llength $pins]
}
set register_count 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} { incr register_count }
}
set ungated [dict create]
foreach corner {slow fast} {
  set gated_sum 0.0
  dict for {gate_name pins} $gates {
    set gated_sum [expr {$gated_sum + [mean_arrival $pins $corner] * [llength $pins]}]
  }
  set all [mean_clock_arrival clk $corner]
  dict set ungated $corner [expr {($all * $register_count - $gated_sum) / ($register_count - $gated_count)}]
}
puts [format "Tile clock: %d clock gates with %d flops, ungated registers at %.1f and %.1f ps" \
  [dict size $gates] $gated_count [dict get $ungated slow] [dict get $ungated fast]]
set gate_pads 0
dict for {gate_name pins} $gates {
  set stage 20.0
  set gate_xy [pin_centre $gate_name CLK]
  for {set count 0} {$count < 12} {incr count} {
    set lead [expr {min([dict get $ungated slow] - [mean_arrival $pins slow], [dict get $ungated fast] - [mean_arrival $pins fast])}]
    if {$lead < $stage / 2} break
    set before [mean_arrival $pins slow]
    insert_buffer -buffer_cell $::tile_clock_buffer -load_pins [get_pins $gate_name/CLK] \
      -location $gate_xy -buffer_name clk_gate_buffer -net_name clk_gate
    estimate_parasitics -placement
    set stage [expr {abs([mean_arrival $pins slow] - $before)}]
    incr gate_pads
  }
  puts [format "Tile clock: %s, %d flops at %.1f and %.1f ps after %d buffers" $gate_name [llength $pins] \
    [mean_arrival $pins slow] [mean_arrival $pins fast] $count]
}
puts [format "Tile clock: %d buffers ahead of the clock gates" $gate_pads]

# Balance the three branches at the slow corner
# The lanes' flops are to arrive with the top's registers, and the banks
# TILE_CTS_BANK_ADVANCE ps ahead of them at both corners. A bank clocked early
# meets the SRAM's 50 ps hold with fewer buffers on its inputs, and the read
# cycle gains the same time. The latest branch sets the target, and buffers
# are added at the hub ahead of each other branch while it lags the target by
# more than half a buffer. The target stays fixed, because branches that took
# turns at being latest crept 30 ps later in all. Each branch's first buffer
# is taken as 20 ps, and each later one as its last measured.
set target 0.0
foreach branch {registers lanes banks} { set target [expr {max($target, [branch_arrival $branch])}] }
set pads 0
foreach branch {registers lanes banks} {
  set stage 20.0
  while {$pads < 40} {
    set arrival [branch_arrival $branch]
    set lag [expr {$target - $arrival}]
    if {$lag < $stage / 2} break
    set buffer [insert_buffer -buffer_cell $::tile_clock_buffer -load_pins [get_pins [set ${branch}_loads]] \
      -location $hub_xy -buffer_name clk_balance_buffer -net_name clk_balance]
    set ${branch}_loads [list [get_full_name $buffer]/A]
    estimate_parasitics -placement
    set stage [expr {abs([branch_arrival $branch] - $arrival)}]
    incr pads
    puts [format "Tile clock: %s %.1f ps behind, one buffer ahead of them moves %.1f ps" $branch $lag $stage]
  }
}
puts [format "Tile clock: %d balance buffers at the hub" $pads]
foreach bank_name $::tile_bank_clocks {
  puts [format "Tile clock: %s/clk at %.1f ps, %.1f ps at the fast corner" $bank_name \
    [latest_arrival $bank_name/clk slow] [latest_arrival $bank_name/clk fast]]
}
puts [format "Tile clock: registers at %.1f and %.1f ps on average at the slow and fast corner" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# Read the constraints again with the built tree
# The port budgets count from the mean register clock arrival, which exists
# only now. scan_en is freed again as at the floorplan.
set ::clock_tree_built 1
source $::env(TILE_CTS_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Report the tree before repair
report_lane_balance
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold, then legalize
# Nearly every shift path at the top needs a hold buffer, and with the hold
# margin the repair needs more than its default of 20% of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_lane_balance
report_lane_resets
