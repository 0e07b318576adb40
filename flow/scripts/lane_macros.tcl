# Lane macro rows

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set channel $::env(LANE_PAIR_CHANNEL)

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort $found]
}

proc macro_width {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Pair the macros by master
set edge_buffers [macros_of fakeram_256x64]
set score_buffers [macros_of fakeram7_256x32]
set radial_tables [macros_of fakeram7_64x256]
if {[llength $edge_buffers] != 2 || [llength $score_buffers] != 1 || [llength $radial_tables] != 1} {
  utl::error FLW 911 "Expected two fakeram_256x64, one fakeram7_256x32 and one fakeram7_64x256, found $edge_buffers $score_buffers $radial_tables"
}
set pairs [list $edge_buffers [list {*}$score_buffers {*}$radial_tables]]

# Place each pair along the south edge with the pin edges facing
# The left macro is mirrored (MY) so that its pins, which the LEF puts on the
# west edge, face the channel. Backs of neighbouring pairs abut.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set x $core_x
set channels {}
foreach pair $pairs {
  lassign $pair left right
  place_macro -macro_name $left -location [list $x $core_y] -orientation MY
  set channel_start [expr {$x + [macro_width $left]}]
  set x [expr {$core_x + ceil(($channel_start + $channel - $core_x) / $site_width) * $site_width}]
  place_macro -macro_name $right -location [list $x $core_y] -orientation R0
  set channel_top [expr {$core_y + min([macro_height $left], [macro_height $right])}]
  lappend channels [list $channel_start $x $channel_top]
  set x [expr {$core_x + ceil(($x + [macro_width $right] - $core_x) / $site_width) * $site_width}]
  puts [format "Lane macros: %s (MY) and %s (R0) face a %.3f um channel at x %.3f" $left $right \
    [expr {[lindex $channels end 1] - $channel_start}] $channel_start]
}

# Keep global placement out of the pair channels
# The blockages are soft, so that repair and hold buffers can still land
# next to the macro pins.
foreach channel $channels {
  lassign $channel x1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [$core yMin] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# Check that every macro is legal
set site [expr {round($site_width * $dbu)}]
set grid [expr {[[[ord::get_db] getTech] getManufacturingGrid]}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 912 "Macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site || [$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 913 "Macro $name is off the site or manufacturing grid"
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    utl::error FLW 914 "Macro $name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $boxes {
    lassign $other other_name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      utl::error FLW 915 "Macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Lane macros: all [llength $boxes] inside the core, on the site grid, fixed and apart"
