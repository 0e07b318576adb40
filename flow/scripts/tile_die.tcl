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

# Stack the band: two bank rows around the stream channel
# Each bank row takes whole rows, with a margin of rows to the lanes.
set bank_master [[ord::get_db] findMaster fakeram7_256x256]
if {$bank_master eq "NULL"} { utl::error FLW 956 "No fakeram7_256x256 master" }
set bank_rows [expr {int(ceil(double([$bank_master getHeight]) / $dbu / $row_height))}]
set margin_rows $::env(TILE_BANK_MARGIN_ROWS)
set stream_rows [expr {int(ceil($::env(TILE_STREAM_CHANNEL) / $row_height))}]
set band_rows [expr {2 * $bank_rows + 2 * $margin_rows + $stream_rows}]
set band_height [expr {$band_rows * $row_height}]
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

puts [format "Tile die: lane %.3f x %.3f um, band %.3f um (%d rows: banks 2 x %d, margins 2 x %d, stream channel %d)" \
  $lane_width $lane_height $band_height $band_rows $bank_rows $margin_rows $stream_rows]
puts [format "Tile die: channel between lanes %.3f um (%d sites)" $channel $::env(TILE_CHANNEL_SITES)]
puts [format "Tile die: %.3f x %.3f um, aspect %.3f, %.3f um added at each band end" \
  $width $height $aspect $end_width]

set outline [format "0 0 %.3f %.3f" $width $height]
set ::env(DIE_AREA) $outline
set ::env(CORE_AREA) $outline

# Free scan_en in the flow
# The functional SDC holds scan_en at 0. Freed here, its net is buffered by
# repair, and the shift paths through the scan inputs are timed and
# hold-repaired with the functional ones.
unset_case_analysis [get_ports scan_en]
