# Tile lane reset registers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the fixed cells that a register must not overlap
set fixed {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  lappend fixed [$inst getBBox]
}

proc overlapping {boxes x1 y1 x2 y2} {
  set found {}
  foreach box $boxes {
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} { lappend found $box }
  }
  return $found
}

# Put each lane's last reset stage on the free sites nearest its rst_n pin
# The lane's reset input has a 400 ps budget from the clock, so the register
# that drives it is placed beside the pin and locked there, together with the
# inverter that synthesis puts after the register's QN output. The register is
# found by walking back from the pin through inverters and buffers.
set placed {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "eat_lane"} continue
  set pin [$lane findITerm rst_n]
  set net [$pin getNet]
  if {$net eq "NULL"} { utl::error FLW 993 "[$lane getName]/rst_n has no net" }
  set cells {}
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { utl::error FLW 994 "[$lane getName]/rst_n has no register behind it" }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set cells [linsert $cells 0 $inst]
    if {[string match SDFH* $master_name] || [string match DFF* $master_name]} break
    if {![regexp {^(INV|BUF)} $master_name] || [llength $cells] > 4} {
      utl::error FLW 995 "[$lane getName]/rst_n is driven through [$inst getName], not a register"
    }
    set net [[$inst findITerm A] getNet]
  }
  set register [lindex $cells 0]
  if {[dict exists $placed [$register getName]]} {
    utl::error FLW 996 "[$register getName] drives the reset of more than one lane"
  }

  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  set height [[$register getMaster] getHeight]
  set reach [expr {20 * $dbu}]
  set nearby [overlapping $fixed [expr {$pin_x - $reach}] [expr {$pin_y - $reach}] \
    [expr {$pin_x + $reach}] [expr {$pin_y + $reach}]]

  # Search the nearby rows for the closest run of sites clear of fixed cells
  set best {}
  set best_distance -1
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width - $width}]
    set row_distance [expr {abs($row_y + $height / 2 - $pin_y)}]
    if {$row_distance > $reach} continue
    if {$best_distance >= 0 && $row_distance >= $best_distance} continue
    set site [expr {max(0, min(($row_end - $row_x) / $site_width, round(double($pin_x - $width / 2 - $row_x) / $site_width)))}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set x [expr {$row_x + ($site + $step) * $site_width}]
      if {$x < $row_x || $x > $row_end} continue
      if {[llength [overlapping $nearby $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]]} continue
      set distance [expr {abs($x + $width / 2 - $pin_x) + $row_distance}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best [list $x $row_y [$row getOrient]]
        set best_distance $distance
      }
      break
    }
  }
  if {![llength $best]} { utl::error FLW 997 "No free sites for [$register getName]" }

  lassign $best x y orient
  lassign [$register getLocation] old_x old_y
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend fixed [$inst getBBox]
    incr x [[$inst getMaster] getWidth]
  }
  dict set placed [$register getName] 1
  puts [format "Tile reset: %s and %d more cells at %.3f %.3f um, %.2f um from %s/rst_n, moved %.1f um" \
    [$register getName] [expr {[llength $cells] - 1}] [expr {double([lindex $best 0]) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($best_distance) / $dbu}] [$lane getName] \
    [expr {double(abs([lindex $best 0] - $old_x) + abs($y - $old_y)) / $dbu}]]
}
if {[dict size $placed] != 4} {
  utl::error FLW 998 "Placed [dict size $placed] lane reset registers, expected four"
}

# Synchronizer first stages beside their second stages
# Global placement can pull a synchronizer's first stage towards its
# asynchronous input pin, away from its second stage and from the clock
# tree's leaves. Each first stage is moved onto its second stage's place
# before repair, and detailed placement puts it beside it.
set synchronizers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *stage_meta* $name]} continue
  set second_name [string map {stage_meta stage_sync} $name]
  set second [$block findInst $second_name]
  if {$second eq "NULL"} { utl::error FLW 1004 "No second stage $second_name beside $name" }
  lassign [$inst getLocation] old_x old_y
  lassign [$second getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr synchronizers
  puts [format "Tile synchronizer: %s onto %s, moved %.1f um" $name $second_name \
    [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}]]
}
if {$synchronizers == 0} { utl::error FLW 1005 "No synchronizer first stage found" }

# South and east port buffers onto their ports, with repeaters into the channels
source [file join [file dirname [info script]] tile_port_buffers.tcl]
