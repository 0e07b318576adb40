# Lane path report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LANE_PATHS_STAGE)
load_design $stage.odb $stage.sdc

# Estimate wires as the stage's own repair saw them
# After the tree the clocks are propagated and clock wires are taken on M5.
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}
if {[string index $stage 0] >= 5} {
  if {[catch {estimate_parasitics -global_routing}]} {
    global_route -congestion_iterations 0 -allow_congestion
    estimate_parasitics -global_routing
  }
} else {
  estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/lane_paths_$stage.rpt
set out [open $report w]

# Summarize setup slack, which the slow corner sets
puts $out "worst setup slack: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $out "total negative setup slack: [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# List the worst endpoints with their modules
puts $out "\nslack_ps  levels  start -> end"
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack > 0} break
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set levels [expr {[llength [get_property $path points]] / 2}]
  puts $out [format "%8.1f  %6d  %s -> %s" $slack $levels $start $end]
}

# Count the cells by threshold voltage
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
    dict incr counts $vt
    incr total
  }
}
puts $out "\ncells by Vt: [join [lmap {vt count} $counts {format "%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]}] {, }]"
close $out

# Print the worst paths in full
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/lane_worst_paths_$stage.rpt
puts "Lane paths: $report"
