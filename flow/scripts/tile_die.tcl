# Tile die from the lane outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Find the lanes by master
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] eq "eat_lane"} { lappend lanes $inst }
}
if {[llength $lanes] != 4} {
  utl::error FLW 951 "Expected four eat_lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# Add the band and the channel
set band_height [expr {$::env(TILE_BAND_ROWS) * $row_height}]
set channel [expr {$::env(TILE_CHANNEL_SITES) * $site_width}]
set height [expr {2 * $lane_height + $band_height}]
set lanes_width [expr {2 * $lane_width + $channel}]

# Widen the band's ends when the lanes alone break the aspect bound
set max_aspect $::env(TILE_MAX_ASPECT)
set min_width [expr {ceil($height / $max_aspect / $site_width / 2.0) * 2 * $site_width}]
set width [expr {max($lanes_width, $min_width)}]
set end_width [expr {($width - $lanes_width) / 2.0}]
set aspect [expr {max($width, $height) / min($width, $height)}]
if {$aspect > $max_aspect} {
  utl::error FLW 952 [format "Die aspect %.3f exceeds %.2f" $aspect $max_aspect]
}

puts [format "Tile die: lane %.3f x %.3f um, band %.3f um (%d rows), channel %.3f um (%d sites)" \
  $lane_width $lane_height $band_height $::env(TILE_BAND_ROWS) $channel $::env(TILE_CHANNEL_SITES)]
puts [format "Tile die: %.3f x %.3f um, aspect %.3f, %.3f um added at each band end" \
  $width $height $aspect $end_width]

set outline [format "0 0 %.3f %.3f" $width $height]
set ::env(DIE_AREA) $outline
set ::env(CORE_AREA) $outline
