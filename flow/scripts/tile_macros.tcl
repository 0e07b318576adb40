# Tile lanes and banks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set site_width 0.054
set row_height 0.27

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc master_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc soft_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# Find the lanes by master
set lanes {}
foreach inst [instances_of eat_lane] {
  if {![regexp {u_lane(\d)$} [$inst getName] -> index]} {
    utl::error FLW 961 "Lane [$inst getName] has no lane number"
  }
  dict set lanes $index $inst
}
if {[dict size $lanes] != 4} { utl::error FLW 962 "Expected four lanes, found [dict size $lanes]" }
lassign [master_size [dict get $lanes 0]] lane_width lane_height
set channel [expr {$::env(TILE_CHANNEL_SITES) * $site_width}]
set end_width [expr {($die_width - 2 * $lane_width - $channel) / 2.0}]
set band_low $lane_height
set band_high [expr {$die_height - $lane_height}]

# Read the lane's pins on the vertical layers
set lane_pins {}
foreach mterm [[[dict get $lanes 0] getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M3 M5}} {
        lappend lane_pins [list $layer [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}

# Count the lane pins that land on the top's tracks at one lane position
proc pins_on_track {lane_pins x mirrored lane_width_dbu} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set counts {M3 0 M5 0}
  foreach pin $lane_pins {
    lassign $pin layer pin_x
    lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin count step
    set top_x [expr {$mirrored ? $x + $lane_width_dbu - $pin_x : $x + $pin_x}]
    if {($top_x - $origin) % $step == 0} { dict incr counts $layer }
  }
  return $counts
}

# Pick each lane column's x on the site grid within one track period
# No single pair of M3 and M5 track offsets puts the pins of a lane and of its
# mirror image on track together, so M5 pins, the wider half, come first. The
# search starts at the die edge and moves inward by at most eight sites.
set site_dbu [expr {round($site_width * $dbu)}]
set lane_width_dbu [[[dict get $lanes 0] getMaster] getWidth]
set west_base [expr {int(ceil($end_width * $dbu / $site_dbu - 1e-6)) * $site_dbu}]
set east_base [expr {int(floor(($die_width - $end_width) * $dbu / $site_dbu + 1e-6)) * $site_dbu - $lane_width_dbu}]
set columns [list west [list $west_base 1 0] east [list $east_base -1 1]]
dict for {side column} $columns {
  lassign $column base direction mirrored
  set best_score -1
  for {set sites 0} {$sites < 8} {incr sites} {
    set x [expr {$base + $direction * $sites * $site_dbu}]
    set counts [pins_on_track $lane_pins $x $mirrored $lane_width_dbu]
    set score [expr {2 * [dict get $counts M5] + [dict get $counts M3]}]
    if {$score > $best_score} {
      set best_score $score
      dict set lane_x $side [expr {double($x) / $dbu}]
      dict set lane_counts $side $counts
    }
  }
  puts [format "Tile lanes: %s column at x %.3f um, pins on track M5 %d, M3 %d of %d" $side \
    [dict get $lane_x $side] [dict get $lane_counts $side M5] [dict get $lane_counts $side M3] [llength $lane_pins]]
}
set west_x [dict get $lane_x west]
set east_x [dict get $lane_x east]

# Place the lanes at the corners, pin edges toward the band and inward
# The lane LEF has its pins on the north edge, in the east half, so MX, R180,
# R0 and MY turn every pin window to the band next to the channels. The places
# are exact, because the macro placer's own snapping refuses a lane whose M3
# and M5 pins cannot all be on track.
set lane_places [list \
  0 [list $west_x $band_high MX] \
  1 [list $east_x $band_high R180] \
  2 [list $west_x 0 R0] \
  3 [list $east_x 0 MY]]
dict for {index place} $lane_places {
  lassign $place x y orient
  set inst [dict get $lanes $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Keep cells other than buffers out of the channels between the lanes
soft_blockage [expr {$west_x + $lane_width}] 0 $east_x $band_low
soft_blockage [expr {$west_x + $lane_width}] $band_high $east_x $die_height

# Remove the rows under the south pins and the last row
# The pins on M5 cut the grid's M5 straps at the die edge, which would leave
# the lowest rails of the channel unfed, and the last row's upper rail would
# stand half outside the die. Elsewhere these rows lie under the lanes, so only
# the channels lose them.
set pin_rows [expr {round(5 * $row_height * $dbu)}]
set last_row [expr {round(($die_height - $row_height) * $dbu)}]
foreach row [$block getRows] {
  set row_y [lindex [$row getOrigin] 1]
  if {$row_y < $pin_rows || $row_y >= $last_row} { odb::dbRow_destroy $row }
}

# Find the banks by master
set banks {}
foreach inst [instances_of fakeram7_256x256] {
  if {![regexp {u_bank(\d)} [$inst getName] -> index]} {
    utl::error FLW 963 "Bank [$inst getName] has no bank number"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 8} { utl::error FLW 964 "Expected eight banks, found [dict size $banks]" }
lassign [master_size [dict get $banks 0]] bank_width bank_height

# Put one bank row at each edge of the band, the stream channel between them
set bank_rows [expr {int(ceil($bank_height / $row_height))}]
set margin [expr {$::env(TILE_BANK_MARGIN_ROWS) * $row_height}]
set lower_y [expr {$band_low + $margin}]
set upper_y [expr {$band_high - $margin - $bank_rows * $row_height}]
set stream_low [expr {$lower_y + $bank_rows * $row_height}]
set stream_high $upper_y
if {$stream_high - $stream_low < $::env(TILE_STREAM_CHANNEL)} {
  utl::error FLW 965 "The band leaves no room for the stream channel"
}

# Columns: outer at the die edge, inner behind the escape channel
# West banks are mirrored (MY) so that every pin edge faces east, toward the
# crossbar column; east banks stay R0 and face west.
set escape $::env(TILE_ESCAPE_CHANNEL)
set step [expr {ceil(($bank_width + $escape) / $site_width) * $site_width}]
set west_outer 0.0
set west_inner [expr {$west_outer + $step}]
set east_outer [expr {floor(($die_width - $bank_width) / $site_width) * $site_width}]
set east_inner [expr {$east_outer - $step}]
set bank_places [list \
  0 [list $west_inner $lower_y MY] \
  1 [list $west_inner $upper_y MY] \
  2 [list $west_outer $lower_y MY] \
  3 [list $west_outer $upper_y MY] \
  4 [list $east_inner $lower_y R0] \
  5 [list $east_inner $upper_y R0] \
  6 [list $east_outer $lower_y R0] \
  7 [list $east_outer $upper_y R0]]
dict for {index place} $bank_places {
  lassign $place x y orient
  set inst [dict get $banks $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Keep the escape channels and the inner banks' pin fronts for routing
# Soft blockages leave room for repair and hold buffers at the pins.
set access $::env(TILE_PIN_ACCESS)
set west_front [expr {$west_inner + $bank_width + $access}]
set east_front [expr {$east_inner - $access}]
foreach y [list $lower_y $upper_y] {
  set top [expr {$y + $bank_height}]
  soft_blockage [expr {$west_outer + $bank_width}] $y $west_inner $top
  soft_blockage [expr {$east_inner + $bank_width}] $y $east_outer $top
  soft_blockage [expr {$west_inner + $bank_width}] $y $west_front $top
  soft_blockage $east_front $y $east_inner $top
}

# Keep the stream channel free of logic beside the bank blocks
# The fill, edge and update buses run through it on M4 and M6 between the
# west and east pins and the crossbar column.
soft_blockage 0 $stream_low $west_front $stream_high
soft_blockage $east_front $stream_low $die_width $stream_high
puts [format "Tile banks: rows at y %.3f and %.3f um, stream channel %.3f um, escape channels %.3f um" \
  $lower_y $upper_y [expr {$stream_high - $stream_low}] [expr {$step - $bank_width}]]
puts [format "Tile banks: pin fronts %.3f um, crossbar column %.3f um wide" \
  $access [expr {$east_front - $west_front}]]
