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

# Worst paths at the slow corner, one per endpoint
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $report

# Worst register to register paths inside the top
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report

# Bank read cycle
report_checks -path_delay max -corner slow -through [get_pins -hierarchical u_bank*/u_sram/rd_out*] \
  -digits 1 >> $report
puts "Tile paths: done"
