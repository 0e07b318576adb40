# Tile bump sources for IR analysis

read_db $::env(TILE_FLOORPLAN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Bump array: each rail every 50 um, VSS offset by half a pitch both ways
set pitch 50.0
set pad 16.0
set half [expr {$pad / 2.0}]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]
set offsets {VDD 0.0 VSS 25.0}

# Collect the M9 straps of each rail
proc m9_straps {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  return $straps
}

# Place each pad and feed it at points on the straps beneath
set lines {}
set bumps {}
dict for {net offset} $offsets {
  set straps [m9_straps $net]
  set points {}
  set first_x [expr {$centre_x + $offset - $pitch * floor(($centre_x + $offset - $half) / $pitch)}]
  set first_y [expr {$centre_y + $offset - $pitch * floor(($centre_y + $offset - $half) / $pitch)}]
  for {set x $first_x} {$x + $half <= $die_width} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y + $half <= $die_height} {set y [expr {$y + $pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap x1 x2 y1 y2
        if {$x2 < $x - $half || $x1 > $x + $half} continue
        set strap_x [expr {($x1 + $x2) / 2.0}]
        foreach step {-6.0 -2.0 2.0 6.0} {
          set point_y [expr {$y + $step}]
          if {$point_y < $y1 || $point_y > $y2} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          set fed 1
        }
      }
      if {!$fed} { utl::error FLW 981 [format "No %s strap under the bump at %.1f %.1f" $net $x $y] }
      lappend bumps [list $net $x $y]
    }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "Tile bumps: $net has [llength [lsearch -all -index 0 $bumps $net]] bumps and [llength $points] source points"
}

# Every bank block needs a bump of each rail above it
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  set side [expr {[$box xMin] < [$die xMax] / 2 ? "west" : "east"}]
  foreach {index value op} [list 0 [$box xMin] min 1 [$box yMin] min 2 [$box xMax] max 3 [$box yMax] max] {
    set key $side.$index
    set value [expr {double($value) / $dbu}]
    dict set blocks $key [expr {[dict exists $blocks $key] ? [tcl::mathfunc::$op [dict get $blocks $key] $value] : $value}]
  }
}
foreach side {west east} {
  foreach net {VDD VSS} {
    set found 0
    foreach bump $bumps {
      lassign $bump bump_net x y
      if {$bump_net eq $net && $x >= [dict get $blocks $side.0] && $x <= [dict get $blocks $side.2] \
          && $y >= [dict get $blocks $side.1] && $y <= [dict get $blocks $side.3]} { incr found }
    }
    if {!$found} { utl::error FLW 982 "No $net bump over the $side bank block" }
    puts "Tile bumps: $found $net bumps over the $side bank block"
  }
}

# Write the sources table
set file [open $::env(TILE_BUMP_FILE) w]
puts $file "# Bump sources of eat_tile, written by flow/scripts/tile_bumps.tcl from the floorplan grid"
puts $file "# Each 16 um bump is fed at four points on every M9 strap of its rail beneath it."
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
puts "Tile bumps: wrote $::env(TILE_BUMP_FILE)"
