# Lane slew ECO

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_ECO_DB)
read_sdc $::env(LANE_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Lane ECO: $::env(LANE_ECO_DB)"

# Extract the routed wires into the timer
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# List the drivers of nets with a pin over the ECO slew bound
# The bound lies below the sign-off limit, so that the slews of rerouted
# neighbours keep some room. A driver is listed once, whichever of its pins
# is over.
proc slew_targets {bound_ps} {
  set_max_transition $bound_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} continue
    set pin [get_pins $name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::error FLW 970 "Lane ECO: $name is over the bound but its net has [llength $driver] drivers"
    }
    set driver_name [get_full_name $driver]
    if {[lsearch -exact $drivers $driver_name] < 0} { lappend drivers $driver_name }
    puts "Lane ECO: $name at $slew ps, driven by $driver_name"
  }
  return $drivers
}

set bound $::env(LANE_ECO_MAX_SLEW)
extract_routed $::env(OBJECTS_DIR)/lane_eco_before.spef
set drivers [slew_targets $bound]
puts "Lane ECO: [llength $drivers] drivers over $bound ps"

# Buffer each listed net at its driver
# Clock nets are never buffered here, because that would move the tree's
# balance; one over the bound stops the ECO.
set buffer_cell $::env(LANE_ECO_BUFFER)
set touched {}
set buffers {}
set index 0
set_placement_padding -global -left 0 -right 0
global_route -start_incremental
foreach driver_name $drivers {
  set driver [get_pins $driver_name]
  set net [get_nets -of_objects $driver]
  set net_name [get_full_name $net]
  if {[[$block findNet $net_name] getSigType] eq "CLOCK"} {
    utl::error FLW 971 "Lane ECO: clock net $net_name is over the bound"
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set instance [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  set location [$instance getLocation]
  set x [expr {[lindex $location 0] / double($dbu)}]
  set y [expr {[lindex $location 1] / double($dbu)}]
  set buffer_name lane_eco_buffer_$index
  set new_net lane_eco_net_$index
  insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name $buffer_name -net_name $new_net
  set buffer_net [get_nets -of_objects [lindex $loads 0]]
  set buffer [get_cells -of_objects [get_pins -of_objects $buffer_net -filter "direction == output"]]
  lappend buffers [get_full_name $buffer]
  puts "Lane ECO: [get_full_name $buffer] ($buffer_cell) at $x $y drives [llength $loads] loads of $net_name"
  lappend touched $net_name [get_full_name $buffer_net]
  incr index
}

# Place the new buffers among the fixed cells
# Only fillers next to a new buffer are taken out, and every other cell is
# locked, so that the rest of the placement stays as routed.
set window [expr {round(5.0 * $dbu)}]
set fillers_removed 0
foreach buffer_name $buffers {
  set inst [$block findInst $buffer_name]
  set location [$inst getLocation]
  set left [expr {[lindex $location 0] - $window}]
  set right [expr {[lindex $location 0] + $window}]
  set bottom [expr {[lindex $location 1] - $window}]
  set top [expr {[lindex $location 1] + $window}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    set box [$other getBBox]
    if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} continue
    odb::dbInst_destroy $other
    incr fillers_removed
  }
}
puts "Lane ECO: $fillers_removed fillers removed around the new buffers"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
filler_placement -prefix LANE_ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose

# Route the changed nets globally
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Route every signal net again in detail
# The detailed router takes a guide for every net, and with the old wires
# kept it routes over them: on lane-14 that left 1.8 million violations
# after the first pass and then crashed. Without them it routes the lane as
# the routing stage did.
set wires_removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr wires_removed
}
puts "Lane ECO: wires of $wires_removed nets removed"
set route_args [list -output_drc $::env(REPORTS_DIR)/lane_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/lane_eco_antennas.log
global_connect
if {![design_is_routed]} {
  utl::error FLW 972 "Lane ECO: the design has unrouted nets"
}

# Write the routed lane before extraction
# extract_parasitics drops the router's patches from the wires, which leaves
# minimum area and enclosure errors on M2 to M5 in what is written after it.
write_db $::env(LANE_ECO_OUT)
puts "Lane ECO: wrote $::env(LANE_ECO_OUT)"

# Report the new slews and the paths through the buffers
extract_routed $::env(OBJECTS_DIR)/lane_eco_after.spef
set left_over [slew_targets $bound]
puts "Lane ECO: [llength $left_over] drivers over $bound ps after the ECO"
foreach buffer_name $buffers {
  report_checks -path_delay max -through [get_pins $buffer_name/A] -fields {slew cap} -digits 1
  report_checks -path_delay min -through [get_pins $buffer_name/A] -fields {slew cap} -digits 1
}
