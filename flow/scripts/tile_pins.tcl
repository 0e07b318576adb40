# Tile pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set ::tile_die_width $die_width
set die_height [expr {double([$die yMax]) / $dbu}]
set row_height 0.27
set site_width 0.054

# Recover the lane and band geometry from the die
set lane_master [[ord::get_db] findMaster eat_lane]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set channel [expr {$::env(TILE_CHANNEL_SITES) * $site_width}]
set end_width [expr {($die_width - 2 * $lane_width - $channel) / 2.0}]
set band_low $lane_height
set band_high [expr {$die_height - $lane_height}]

# Track grids of the pin layers
set ::tile_tracks {M5 {0.009 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set ::tile_widths {M5 0.024 M6 0.032 M7 0.032}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$term getName]]} { lappend group [$term getName] }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc snap {value layer} {
  lassign [dict get $::tile_tracks $layer] offset pitch
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Spread a pin list evenly between two coordinates on one edge
proc spread {names edge start end layers} {
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  set previous {}
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [snap [expr {$start + ($index + 0.5) * $step}] $layer]
    if {[dict exists $previous $layer] && $position <= [dict get $previous $layer]} {
      lassign [dict get $::tile_tracks $layer] offset pitch
      set position [expr {[dict get $previous $layer] + $pitch}]
    }
    dict set previous $layer $position
    set width [dict get $::tile_widths $layer]
    switch $edge {
      west  { set location [list 0 $position]; set size [list 0.5 $width] }
      east  { set location [list $::tile_die_width $position]; set size [list 0.5 $width] }
      south { set location [list $position 0]; set size [list $width 0.5] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# West edge: edge stream above the node fill
# Both sides of the band are bank rows, which block M1 to M4, so the pins use
# M6 and run over the banks to the crossbar column.
set margin 2.0
set west [concat \
  [ports_matching {fill_data* fill_atom* fill_is_value fill_valid fill_ready}] \
  [ports_matching {edge_data* edge_last edge_valid edge_ready}]]
spread $west west [expr {$band_low + $margin}] [expr {$band_high - $margin}] {M6}

# East edge: updates
set east [ports_matching {upd_data* upd_index* upd_valid upd_ready}]
spread $east east [expr {$band_low + $margin}] [expr {$band_high - $margin}] {M6}

# South edge: clock, resets, APB and scan in the channel between the lower lanes
# The lanes block M5 beside the channel, so every south pin lies inside it.
set south_left [ports_matching {scan_out* scan_in* scan_en presetn pclk}]
set south_right [ports_matching {rst_n apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_rdata* apb_ready apb_slverr}]
set south [concat $south_left clk $south_right]
set channel_start [expr {$end_width + $lane_width}]
spread $south south [expr {$channel_start + 0.3}] [expr {$channel_start + $channel - 0.3}] {M5 M7}

# Every signal port must have been placed
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 953 "Port [$term getName] has no place"
  }
}
puts "Tile pins: [llength $west] west, [llength $east] east, [llength $south] south"
