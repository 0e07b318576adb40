# Lane views for the top

read_db $::env(TILE_LANE_PLACED)
set block [ord::get_db_block]
set views $::env(TILE_LANE_VIEWS)
set corner $::env(TILE_LANE_CORNER)
puts "Lane views: $::env(TILE_LANE_PLACED), $corner corner"

# Read one corner only
# With several corners loaded, every view gets the slow clock-to-output. The
# clock port is left undriven, because write_timing_model would count its
# driving cell into every arc while the top's own tree buffer drives the pin.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
set ::lane_clock_undriven 1
if {!$::env(TILE_LANE_IDEAL_CLOCK)} { set ::clock_tree_built 1 }
read_sdc $::env(TILE_LANE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time a lane with its tree on propagated clocks
# The source latency is the top's, so the view leaves it out.
if {!$::env(TILE_LANE_IDEAL_CLOCK)} {
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
  set_clock_latency -source 0 [all_clocks]
}
estimate_parasitics -placement

# Write the timing view
set lib_file $views/eat_lane_$corner.lib
write_timing_model -library_name eat_lane_$corner -cell_name eat_lane $lib_file
puts "Lane views: wrote $lib_file"

# Zero the clock tree paths of a lane without a clock tree
# The clock gates of a placed lane drive hundreds of flops each, so the view
# would carry up to 6 ns of clock tree delay into the top's checks. The top is
# timed with ideal clocks until the lane has its tree.
if {$::env(TILE_LANE_IDEAL_CLOCK)} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set clock_pin [string range $text $start [expr {$end - 1}]]
  set count [regsub -all {values\("[-0-9.]+"\)} $clock_pin {values("0.0")} clock_pin]
  set file [open $lib_file w]
  puts -nonewline $file "[string range $text 0 [expr {$start - 1}]]$clock_pin[string range $text $end end]"
  close $file
  puts "Lane views: $count clock tree path values set to 0"
}
if {$corner ne "slow"} { exit }

# Block the lane's own routing layers before the abstract is written
# A placed lane has no signal wires yet, so without these the abstract would
# leave M3 and M4 open over the lane. A strip along the pin edge stays open on
# the pin layers, so that the top can reach the pins from the band, and the
# abstract keeps the shapes as they are instead of bloating whole layers.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_strip [expr {round(0.6 * $dbu)}]
foreach layer_name {M1 M2 M3 M4 M5 M6} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set top [expr {$layer_name in {M3 M5} ? [$die yMax] - $pin_strip : [$die yMax]}]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $top
}
write_abstract_lef $views/eat_lane.lef
puts "Lane views: wrote $views/eat_lane.lef"
