# Tile post-route ECO: slew and capacitance repair on extracted parasitics
#
# Runs in the detailed route step, after the router, while the router still
# holds the routed design, so that its second call routes only the nets that
# the ECO touched. The routed top is extracted with the flow's OpenRCX rules,
# the pins over their slew or capacitance limit are repaired with
# repair_design at TILE_ROUTE_ECO_MARGIN, the new and changed cells are
# legalized with every other cell locked, and the router runs again. With no
# violation nothing changes. tile-6 ended with 3 slew pins over 0.32 ns at SS
# that the global route's estimate had not shown (worst input402/A 0.3365 ns).

set block [ord::get_db_block]
# The route step erases the placement padding setting, whose default is 0;
# every setting is read here, before the ECO changes anything.
set eco_padding 0
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} { set eco_padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) }
set eco_report $::env(REPORTS_DIR)/5_2_route_eco.rpt
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef

# Extract and read the parasitics into every corner, as the final report does
proc tile_eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}

proc tile_eco_summary {title report} {
  set file [open $report a]
  puts $file "== $title"
  puts $file "max slew violations: [sta::max_slew_violation_count]"
  puts $file "max capacitance violations: [sta::max_capacitance_violation_count]"
  puts $file "setup worst slack: [sta::worst_slack -max]"
  puts $file "hold worst slack: [sta::worst_slack -min]"
  close $file
  report_check_types -max_slew -max_capacitance -violators >> $report
  puts "Tile ECO: $title: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

set file [open $eco_report w]
puts $file "Tile post-route ECO on extracted parasitics (flow/scripts/tile_route_eco.tcl)"
close $file
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
tile_eco_extract $eco_spef
tile_eco_summary "routed, before the ECO" $eco_report

set margin $::env(TILE_ROUTE_ECO_MARGIN)
if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
  set file [open $eco_report a]
  puts $file "nothing to repair"
  close $file
  puts "Tile ECO: nothing to repair"
} elseif {[catch {
  # Remember every cell's master and place
  set eco_before [dict create]
  foreach inst [$block getInsts] {
    dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair on the extracted parasitics
  # New nets have no parasitics until they are routed (EST-0027), so the
  # result is judged on a second extraction at the end.
  global_route -start_incremental
  repair_design -slew_margin $margin -cap_margin $margin -verbose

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

  # Count the new, resized and moved cells and their nets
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
  puts $file "repair: $changed new or changed cells on [dict size $nets] nets, slew and capacitance margin $margin%"
  close $file
  puts "Tile ECO: $changed new or changed cells on [dict size $nets] nets"

  # Route the touched nets: global route for their guides, then the router
  # again with the step's own arguments
  global_route -end_incremental
  detailed_route {*}$::all_args
  if {![design_is_routed]} { utl::error FLW 940 "Tile ECO: nets are left unrouted" }

  tile_eco_extract $eco_spef
  tile_eco_summary "after the ECO" $eco_report
} message]} {
  # A failed ECO is reported, and the step's own checks that follow judge
  # whether the design is still routed.
  set file [open $eco_report a]
  puts $file "ECO FAILED: $message"
  close $file
  utl::warn FLW 942 "Tile ECO failed: $message"
}
