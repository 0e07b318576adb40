# Tile congestion at global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Route without the router's pin access step
# The flow's own step stops on a lane pin that has no access point, which the
# congestion of the band does not depend on.
source $::env(FASTROUTE_TCL)
set report $::env(REPORTS_DIR)/tile_congestion.rpt
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $report -verbose
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_congestion.odb
puts "Tile congestion: routed, report in $report"
