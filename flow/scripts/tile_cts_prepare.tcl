# Tile clock tree preparation

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while M5 has 19, so the
# builder would otherwise add buffer levels that the routed tree never needs.
set_wire_rc -clock -layer M5

# Put the clock hub in the middle of the crossbar column
# Every clk sink hangs below the hub. The trunk from the south pin up the
# channel to the hub is a chain of buffers, which the builder leaves alone.
source [file join [file dirname [info script]] tile_clock_common.tcl]
set die [$block getDieArea]
set hub_x [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set hub_y [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]
set ::tile_clock_buffer $::env(TILE_CTS_BUFFER)
set ::tile_clock_spacing $::env(TILE_CTS_BUFFER_SPACING)
set hub [insert_buffer -buffer_cell $::tile_clock_buffer -net clk -location [list $hub_x $hub_y] \
  -buffer_name clk_hub_buffer -net_name clk_hub]
set ::tile_hub_buffer [get_full_name $hub]
set ::tile_hub_net [[[$block findInst $::tile_hub_buffer] findITerm Y] getNet]
puts [format "Tile clock: hub %s (%s) at %.1f %.1f um" $::tile_hub_buffer $::tile_clock_buffer $hub_x $hub_y]

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_xy [list [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $dbu}] \
  [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]]
set trunk [buffer_chain $::tile_hub_buffer/A [list $hub_x $hub_y] $port_xy $::tile_clock_spacing 0 clk_trunk]
puts [format "Tile clock: trunk of %d buffers from the pin at %.1f %.1f um" [llength $trunk] {*}$port_xy]

# Take the lane and bank clock pins off the hub net
# The builder would put the lanes on one tree with the clock gates, several
# levels below the hub, and the banks ahead of their registers.
# tile_cts_repair.tcl gives each lane its own branch from the hub and hangs
# each bank on a register leaf.
set ::tile_lane_clocks {}
set ::tile_bank_clocks {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "eat_lane"} {
    set list_name ::tile_lane_clocks
  } elseif {[string match fakeram* $master_name]} {
    set list_name ::tile_bank_clocks
  } else {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $::tile_hub_net} {
    utl::error FLW 991 "[$inst getName]/clk is not on the clock hub net"
  }
  lappend $list_name [$inst getName]
  $iterm disconnect
}
if {[llength $::tile_lane_clocks] != 4 || [llength $::tile_bank_clocks] != 8} {
  utl::error FLW 992 "Expected four lane and eight bank clock pins, found [llength $::tile_lane_clocks] and [llength $::tile_bank_clocks]"
}
puts "Tile clock: [llength $::tile_lane_clocks] lane and [llength $::tile_bank_clocks] bank clock pins taken off the tree"
