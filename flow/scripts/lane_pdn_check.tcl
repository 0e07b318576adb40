# Lane grid checks

# Open the pin window again
foreach obstruction $::lane_window_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Check each supply net
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt
}

# Check every supply pin
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 941 "[llength $unconnected] supply pins are unconnected: [lrange $unconnected 0 9]"
}
puts "Lane grid: every supply pin connected, VDD and VSS checked"
