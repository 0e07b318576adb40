# Tile worst paths after placement

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/tile_paths.rpt
puts "Tile paths: writing $report"

# Summaries
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# Worst endpoints of each kind of path at the slow corner
set lane_inputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]
set lane_outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
set bank_outputs [get_pins -hierarchical u_bank*/u_sram/rd_out*]
set kinds [list \
  "register to register" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  "inputs to registers" [list -from [all_inputs] -to [all_registers -data_pins]] \
  "registers to outputs" [list -from [all_registers -clock_pins] -to [all_outputs]] \
  "into the lanes" [list -to $lane_inputs] \
  "out of the lanes" [list -from $lane_outputs] \
  "bank read cycle" [list -through $bank_outputs]]
foreach {kind selection} $kinds {
  set file [open $report a]
  puts $file "\n==== $kind"
  close $file
  report_checks -path_delay max -corner slow {*}$selection -group_path_count 5 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay max -corner slow {*}$selection -fields {fanout cap slew} -digits 1 >> $report
  puts "Tile paths: $kind done"
}

# Hold at the fast corner
set file [open $report a]
puts $file "\n==== hold"
close $file
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $report
puts "Tile paths: done"
