# Tile final timing per corner

source [file join [file dirname [info script]] tile_clock_common.tcl]
set report $::env(REPORTS_DIR)/tile_final.rpt

# Read the extracted parasitics into each corner
# The flow's report reads the file once for every corner, which left hold at
# the fast corner a few ps away from sign-off's per-corner reading.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "Tile final: parasitics read into the slow and fast corners"

# Summaries
set file [open $report w]
puts $file "Tile final timing with extracted parasitics"
close $file
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report

# Worst paths of each kind
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $report

# Clock balance and lane resets
report_lane_balance
report_clock_cap
report_lane_resets
puts "Tile final: report in $report"
