# Lane power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Unplace the tie cells
# repair_tie_fanout drops tie cells onto their loads, which for the SRAM enables
# lies inside a macro, away from every rail. Global placement places them again.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus UNPLACED
  }
}

# Connect supply pins
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Keep straps out of the pin window
# pdngen cuts straps around obstructions, so the window is obstructed on M5
# and M6 while the grid is built and opened again afterwards.
set die [$block getDieArea]
set window_depth $::env(LANE_PIN_WINDOW_DEPTH)
set window_x1 [expr {[$die xMax] / 2}]
set window_y1 [expr {[$die yMax] - round($window_depth * $dbu)}]
set ::lane_window_obstructions {}
foreach layer_name {M5 M6} {
  lappend ::lane_window_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    $window_x1 $window_y1 [$die xMax] [$die yMax]]
}

# Rails and straps
define_pdn_grid -name {lane} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {lane} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {lane} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {lane} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {lane} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {lane} -layers {M1 M2}
add_pdn_connect -grid {lane} -layers {M2 M5}
add_pdn_connect -grid {lane} -layers {M5 M6}

# Macro grids on the M4 supply pins
# The halo stays inside the rows' 1.0 um keep-out, because pdngen leaves the
# core grid's vias out of it and the first row above a macro then had none.
define_pdn_grid -name {lane_macros} -voltage_domains {CORE} -macro \
  -orient {R0 R180 MX MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid {lane_macros} -layers {M4 M5}
