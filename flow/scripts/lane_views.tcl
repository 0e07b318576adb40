# Lane timing view of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_VIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)
puts "Lane view: $::env(LANE_VIEW_DB) at the $corner corner"

# Read the constraints with the clock port undriven
# write_timing_model counts the clock port's driving cell into every arc, so
# the view would carry about 25 ps that the top's own tree buffer adds again.
set ::clock_tree_built 1
set ::lane_clock_undriven 1
read_sdc $::env(LANE_VIEW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Read the routed parasitics, or estimate them from the placement
# A database keeps no global route, so a view of an unrouted lane takes the
# placement estimate.
if {[info exists ::env(LANE_VIEW_SPEF)] && $::env(LANE_VIEW_SPEF) ne ""} {
  if {![file exists $::env(LANE_VIEW_SPEF)]} {
    utl::error FLW 960 "No parasitics file $::env(LANE_VIEW_SPEF)"
  }
  read_spef $::env(LANE_VIEW_SPEF)
  puts "Lane view: parasitics from $::env(LANE_VIEW_SPEF)"
} else {
  estimate_parasitics -placement
  puts "Lane view: parasitics estimated from the placement"
}

# Write the model and, once, the abstract
# The model includes the source latency, which the top sets itself.
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1
write_timing_model -library_name eat_lane_$corner $::env(LANE_VIEWS)/eat_lane_$corner.lib
puts "Lane view: wrote $::env(LANE_VIEWS)/eat_lane_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/eat_lane.lef
  puts "Lane view: wrote $::env(LANE_VIEWS)/eat_lane.lef"
}
