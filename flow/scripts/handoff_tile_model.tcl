# Tile timing model of one corner, from the flat routed design
# Usage: HANDOFF_CORNER=slow|typical|fast HANDOFF_TILE_V=FILE HANDOFF_LANE_V=FILE
#   HANDOFF_TILE_SPEF=FILE HANDOFF_LANE_SPEF=FILE HANDOFF_SDC=FILE HANDOFF_LIB=FILE
#   sta -no_splash -threads N -exit flow/scripts/handoff_tile_model.tcl
#
# The model is written from both levels' routed netlists and parasitics linked
# flat, so that it carries the lanes' own paths rather than the lanes' views.
# One corner is loaded a session, since with several loaded the fast model
# would take the slow clock-to-output. HANDOFF_SDC is the tile's functional
# SDC with the clock ports undriven, because write_timing_model counts a clock
# port's driving cell into every arc while the chip's own tree drives the pin.

proc stop {text} {
  puts "handoff_tile_model: FAIL $text"
  exit 1
}

proc step {name body} {
  if {[catch {uplevel #0 $body} error]} { stop "$name: $error" }
}

foreach name {HANDOFF_CORNER HANDOFF_TILE_V HANDOFF_LANE_V HANDOFF_TILE_SPEF HANDOFF_LANE_SPEF HANDOFF_SDC HANDOFF_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set corner $::env(HANDOFF_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} { stop "HANDOFF_CORNER must be slow, typical or fast, not '$corner'" }
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach name {HANDOFF_TILE_V HANDOFF_LANE_V HANDOFF_TILE_SPEF HANDOFF_LANE_SPEF HANDOFF_SDC} {
  if {![file isfile $::env($name)]} { stop "missing file $::env($name)" }
}
set out [file normalize $::env(HANDOFF_LIB)]
set work [file rootname $out].work
file mkdir $work
puts "handoff_tile_model: eat_tile at the $corner corner ($tag)"

# Liberty of the corner
source [file join [file dirname [info script]] handoff_liberty.tcl]
step "Liberty" { handoff_read_liberty $tag $work }

# Netlists, linked flat
step "link" {
  read_verilog $::env(HANDOFF_LANE_V)
  read_verilog $::env(HANDOFF_TILE_V)
  if {![link_design eat_tile]} { error "eat_tile does not link" }
}
set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} { incr unlinked }
}
foreach lane {0 1 2 3} {
  set instance [get_cells -quiet u_lane$lane]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} { stop "u_lane$lane is not linked to the eat_lane netlist" }
}
if {$unlinked} { stop "$unlinked leaf instances have no Liberty cell" }

# Parasitics: the tile's, and the lane's into each of the four instances
step "parasitics" {
  read_spef $::env(HANDOFF_TILE_SPEF)
  foreach lane {0 1 2 3} {
    read_spef -path u_lane$lane $::env(HANDOFF_LANE_SPEF)
  }
}

# Constraints
# The lane's own SDC gives its SRAMs, which ship a typical view only, a 10%
# derate. That SDC is not read when the lanes are linked flat, so it is set
# here, as the tile's SDC does for the banks.
step "constraints" {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set lane_rams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
  set_timing_derate -early 0.90 -cell_delay $lane_rams
  set_timing_derate -late 1.10 -cell_delay $lane_rams
  set_clock_latency -source 0 [all_clocks]
}
foreach port {clk pclk} {
  if {[llength [get_ports $port]] != 1} { stop "no port $port" }
}

# The model
step "model" {
  report_checks -path_delay min_max -format end -digits 1
  write_timing_model -library_name eat_tile_$corner -cell_name eat_tile $out
}
if {![file isfile $out] || [file size $out] == 0} { stop "no model written to $out" }
set stream [open $out]
set text [read $stream]
close $stream
set pins [regexp -all -line {^\s*pin\s*\(} $text]
set arcs [regexp -all -line {^\s*timing\s*\(} $text]
if {!$pins || !$arcs} { stop "$out has $pins pins and $arcs timing arcs" }
puts "handoff_tile_model: wrote $out ($pins pins, $arcs timing arcs)"
