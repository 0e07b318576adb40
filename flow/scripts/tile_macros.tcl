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
# Align the lanes to the pin tracks
# M3 and M5 tracks share a 9 nm offset and repeat every 144 nm together. An
# unturned lane starts on that period, and a lane turned in x (R180, MY) ends
# 18 nm past it, so that its mirrored pins land on tracks too.
set period 0.144
set west_x [expr {ceil($end_width / $period - 1e-6) * $period}]
set east_end [expr {$end_width + 2 * $lane_width + $channel}]
set east_x [expr {floor(($east_end - 0.018) / $period) * $period + 0.018 - $lane_width}]
set band_low $lane_height
set band_high [expr {$die_height - $lane_height}]

# Place the lanes at the corners, pin edges toward the band and inward
# The lane LEF has its pins on the north edge, in the east half, so MX, R180,
# R0 and MY turn every pin window to the band next to the channels.
set lane_places [list \
  0 [list $west_x $band_high MX] \
  1 [list $east_x $band_high R180] \
  2 [list $west_x 0 R0] \
  3 [list $east_x 0 MY]]
dict for {index place} $lane_places {
  lassign $place x y orient
  set inst [dict get $lanes $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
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

# Stack two banks a column, centred in the band on whole rows
set band_rows [expr {round(($band_high - $band_low) / $row_height)}]
set stack_rows [expr {int(ceil($bank_height / $row_height))}]
set margin_rows [expr {($band_rows - $stack_rows - int(ceil($bank_height / $row_height))) / 2}]
set lower_y [expr {$band_low + $margin_rows * $row_height}]
set upper_y [expr {$lower_y + $stack_rows * $row_height}]
if {$upper_y + $bank_height > $band_high} {
  utl::error FLW 965 "The band is too low for two banks"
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
set stack_top [expr {$upper_y + $bank_height}]
set access $::env(TILE_PIN_ACCESS)
soft_blockage [expr {$west_outer + $bank_width}] $lower_y $west_inner $stack_top
soft_blockage [expr {$east_inner + $bank_width}] $lower_y $east_outer $stack_top
soft_blockage [expr {$west_inner + $bank_width}] $lower_y [expr {$west_inner + $bank_width + $access}] $stack_top
soft_blockage [expr {$east_inner - $access}] $lower_y $east_inner $stack_top
puts [format "Tile banks: escape channels %.3f um, pin fronts %.3f um, crossbar column %.3f um wide" \
  [expr {$step - $bank_width}] $access [expr {$east_inner - $west_inner - $bank_width - 2 * $access}]]
