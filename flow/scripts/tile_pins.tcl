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
set bank_master [[ord::get_db] findMaster fakeram7_256x256]
set bank_height [expr {ceil(double([$bank_master getHeight]) / $dbu / $row_height) * $row_height}]
set channel [expr {$::env(TILE_CHANNEL_SITES) * $site_width}]
set end_width [expr {($die_width - 2 * $lane_width - $channel) / 2.0}]
set band_low $lane_height
set band_high [expr {$die_height - $lane_height}]
set margin [expr {$::env(TILE_BANK_MARGIN_ROWS) * $row_height}]
set stream_low [expr {$band_low + $margin + $bank_height}]
set stream_high [expr {$band_high - $margin - $bank_height}]

# Pin widths
set ::tile_widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

# The band's M6 straps, as tile_pdn.tcl lays them: offset, pitch and the
# two straps of each pitch with their spacing
set ::tile_m6_straps {0.513 5.4 0.288 0.096}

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

# List the tracks of a layer between two coordinates
# A horizontal layer gives its y tracks, a vertical one its x tracks. M6
# tracks under a supply strap, or within a spacing of one, are left out.
proc free_tracks {layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set half [expr {[dict get $::tile_widths $layer] / 2.0}]
  set first [expr {int(ceil(($low * $dbu - $origin) / double($step)))}]
  set tracks {}
  for {set index $first} {1} {incr index} {
    set position [expr {double($origin + $index * $step) / $dbu}]
    if {$position > $high} break
    if {$layer eq "M6"} {
      lassign $::tile_m6_straps offset pitch width spacing
      set phase [expr {fmod($position - $offset, $pitch)}]
      if {$phase < 0} { set phase [expr {$phase + $pitch}] }
      set clear [expr {$half + 0.032}]
      if {$phase > $pitch - $clear || $phase < 2 * $width + $spacing + $clear} continue
    }
    lappend tracks [list $position $layer]
  }
  return $tracks
}

# Place a pin list evenly over the free tracks of some layers on one edge
# A name of - leaves its slot empty.
proc spread {names edge low high layers} {
  set tracks {}
  foreach layer $layers { lappend tracks {*}[free_tracks $layer $low $high] }
  set tracks [lsort -real -index 0 $tracks]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    utl::error FLW 954 "$count $edge pins need more than [llength $tracks] tracks"
  }
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $names $index] eq "-"} continue
    lassign [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]] position layer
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

# West edge: node fill below the edge stream, in the stream channel
# The bank rows block M1 to M4 above and below the channel, so the buses enter
# between them on M4 and M6 and reach the crossbar column without crossing a bank.
set margin 0.5
set west [concat \
  [ports_matching {fill_data* fill_atom* fill_is_value fill_valid fill_ready}] \
  [ports_matching {edge_data* edge_first edge_last edge_valid edge_ready}]]
spread $west west [expr {$stream_low + $margin}] [expr {$stream_high - $margin}] {M4 M6}

# East edge: updates, in the stream channel
set east [ports_matching {upd_data* upd_index* upd_valid upd_ready}]
spread $east east [expr {$stream_low + $margin}] [expr {$stream_high - $margin}] {M4 M6}

# South edge: clock, resets, APB and scan in the channel between the lower lanes
# The lanes block M5 beside the channel, so every south pin lies inside it.
# Each clock pin keeps two empty slots on either side, because the router
# gives the clock roots double spacing.
set south_left [ports_matching {scan_out* scan_in* scan_en presetn}]
set south_right [ports_matching {rst_n apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_rdata* apb_ready apb_slverr}]
set south [concat $south_left - - pclk - - - - clk - - $south_right]
set channel_start [expr {$end_width + $lane_width}]
spread $south south [expr {$channel_start + 0.5}] [expr {$channel_start + $channel - 0.5}] {M5 M7}

# Every signal port must have been placed
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 953 "Port [$term getName] has no place"
  }
}
puts [format "Tile pins: %d west and %d east in the stream channel (%.3f to %.3f um), %d south" \
  [llength $west] [llength $east] $stream_low $stream_high [llength [lsearch -all -inline -not -exact $south -]]]
