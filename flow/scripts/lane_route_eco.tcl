# Lane post-route ECO: hold, slew and capacitance repair on extracted parasitics
#
# Runs in the detailed route step, after the router, while the router still
# holds the routed design, so that its second call routes only the nets that
# the ECO touched. The routed lane is extracted with the flow's OpenRCX rules
# and read into each corner. Pins over their slew or capacitance limit are
# repaired with repair_design, and hold paths under LANE_ROUTE_ECO_HOLD_MARGIN
# with repair_timing -hold; the new and changed cells are legalized with
# every other cell locked, and the router runs again. With nothing to repair
# nothing changes. Lane-7 met hold at the clock tree with 15 ps to spare, and
# its routed write-data paths into two SRAMs missed hold at FF by 2.2 ps in
# sign-off (2.95 ps in the flow's own final report).

set block [ord::get_db_block]
# The route step erases the placement padding setting, whose default is 0;
# every setting is read here, before the ECO changes anything.
set eco_padding 0
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} { set eco_padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) }
set eco_report $::env(REPORTS_DIR)/5_2_route_eco.rpt
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set hold_margin $::env(LANE_ROUTE_ECO_HOLD_MARGIN)

proc lane_eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

proc lane_eco_summary {title report} {
  set file [open $report a]
  puts $file "== $title"
  puts $file "max slew violations: [sta::max_slew_violation_count]"
  puts $file "max capacitance violations: [sta::max_capacitance_violation_count]"
  puts $file "setup worst slack: [sta::worst_slack -max]"
  puts $file "hold worst slack: [sta::worst_slack -min]"
  close $file
  report_check_types -max_slew -max_capacitance -violators >> $report
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $report
  puts "Lane ECO: $title: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations, hold [sta::worst_slack -min]"
}

set file [open $eco_report w]
puts $file "Lane post-route ECO on extracted parasitics (flow/scripts/lane_route_eco.tcl)"
close $file
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
lane_eco_extract $eco_spef
lane_eco_summary "routed, before the ECO" $eco_report

set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_short [expr {[sta::worst_slack -min] < $hold_margin}]
if {!$electrical && !$hold_short} {
  set file [open $eco_report a]
  puts $file "nothing to repair"
  close $file
  puts "Lane ECO: nothing to repair"
} elseif {[catch {
  set eco_before [dict create]
  foreach inst [$block getInsts] {
    dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair on the extracted parasitics
  # New nets have no parasitics until they are routed (EST-0027), so the
  # result is judged on a second extraction at the end.
  global_route -start_incremental
  if {$electrical} { repair_design -verbose }
  if {$hold_short} { repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose }

  # Legalize the new and changed cells only
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $eco_before $name]} continue
    if {[dict get $eco_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $eco_padding -right $eco_padding
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement

  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_before $name] &&
        [dict get $eco_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
    }
  }
  set file [open $eco_report a]
  puts $file "repair: $changed new or changed cells on [dict size $nets] nets, hold margin $hold_margin ps"
  close $file
  puts "Lane ECO: $changed new or changed cells on [dict size $nets] nets"

  global_route -end_incremental
  detailed_route {*}$::all_args
  if {![design_is_routed]} { utl::error FLW 943 "Lane ECO: nets are left unrouted" }

  lane_eco_extract $eco_spef
  lane_eco_summary "after the ECO" $eco_report
} message]} {
  set file [open $eco_report a]
  puts $file "ECO FAILED: $message"
  close $file
  utl::warn FLW 944 "Lane ECO failed: $message"
}
