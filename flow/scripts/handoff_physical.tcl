# Hand-off SDC of one mode, with the abstract and the pin list, of one level
# Usage: HANDOFF_LEVEL=eat_lane|eat_tile HANDOFF_DB=FILE HANDOFF_SPEF=FILE
#   HANDOFF_MODE=func|shift HANDOFF_SDC_IN=FILE HANDOFF_OUT=DIR
#   [HANDOFF_LIBS='FILE ...'] [HANDOFF_LEF=1] [HANDOFF_PINS=1]
#   openroad -no_splash -exit flow/scripts/handoff_physical.tcl
#
# The level's SDC takes its port budgets from the clock arrival at the
# register nearest the mean (at_mean_arrival), which needs the routed tree.
# The session reads the routed database and its parasitics at the slow corner
# and writes the SDC with those reference pins resolved, so that it reads
# without the sign-off command's procedures. HANDOFF_LIBS adds views of
# hardened blocks (the lane's slow view, at the top).

proc stop {text} {
  puts "handoff_physical: FAIL $text"
  exit 1
}

proc step {name body} {
  if {[catch {uplevel #0 $body} error]} { stop "$name: $error" }
}

# Path inside the checkout, for the files that are handed off
# Paths are joined, not normalized, so that a build folder linked from
# elsewhere keeps its name in the checkout.
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
proc relative {path} {
  set path [file join [pwd] $path]
  if {[string first $::root/ $path] == 0} { return [string range $path [string length $::root/] end] }
  return $path
}

foreach name {HANDOFF_LEVEL HANDOFF_DB HANDOFF_SPEF HANDOFF_MODE HANDOFF_SDC_IN HANDOFF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
if {$level ni {eat_lane eat_tile}} { stop "HANDOFF_LEVEL must be eat_lane or eat_tile, not '$level'" }
if {$mode ni {func shift}} { stop "HANDOFF_MODE must be func or shift, not '$mode'" }
set out [file join [pwd] $::env(HANDOFF_OUT)]
set extra [expr {[info exists ::env(HANDOFF_LIBS)] ? $::env(HANDOFF_LIBS) : ""}]
foreach path [concat [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC_IN)] $extra] {
  if {![file isfile $path]} { stop "missing file $path" }
}
file mkdir $out
set work $out/work.$level.$mode
puts "handoff_physical: $level, $mode mode, from [relative $::env(HANDOFF_DB)]"

source [file join [file dirname [info script]] handoff_liberty.tcl]
step "Liberty" {
  handoff_read_liberty SS $work
  foreach lib $extra { read_liberty $lib }
}
step "database" { read_db $::env(HANDOFF_DB) }
set block [ord::get_db_block]
if {[$block getName] ne $level} { stop "$::env(HANDOFF_DB) holds [$block getName], not $level" }
step "parasitics" { read_spef $::env(HANDOFF_SPEF) }

# Constraints of the mode, with the tree built
step "constraints" {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC_IN)
  set_propagated_clock [all_clocks]
}
set sdc $out/$level.$mode.sdc
step "write_sdc" { write_sdc -no_timestamp -digits 4 $sdc }
set stream [open $sdc]
set text [read $stream]
close $stream
set clocks [regexp -all -line {^create_clock } $text]
set delays [regexp -all -line {^set_(input|output)_delay } $text]
if {!$clocks || !$delays} { stop "$sdc has $clocks clocks and $delays port delays" }
if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} { stop "$sdc still calls the sign-off command's procedures" }
puts "handoff_physical: wrote [relative $sdc] ($clocks clocks, $delays port delays)"

# Abstract
# HANDOFF_SUPPLY_LAYER names the layer on which the level is fed from above
# (M9 at the top, where the bumps land). The grid's straps on it become pin
# shapes of VDD and VSS in this session's copy of the database only, since
# the grid's own pins are the straps' ends at the die edge. The database on
# disk and the GDS are unchanged.
if {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) eq "1"} {
  set lef $out/$level.lef
  if {[info exists ::env(HANDOFF_SUPPLY_LAYER)] && $::env(HANDOFF_SUPPLY_LAYER) ne ""} {
    set layer_name $::env(HANDOFF_SUPPLY_LAYER)
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { stop "no layer $layer_name" }
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { stop "no net $net_name" }
      set bterm [$block findBTerm $net_name]
      if {$bterm eq "NULL"} { stop "no port $net_name" }
      set straps 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          $bpin setPlacementStatus FIRM
          incr straps
        }
      }
      if {!$straps} { stop "$net_name has no strap on $layer_name" }
      puts "handoff_physical: $net_name takes its $straps $layer_name straps as pin shapes"
    }
  }
  step "abstract" { write_abstract_lef -bloat_occupied_layers $lef }
  if {![file isfile $lef] || [file size $lef] == 0} { stop "no abstract written to $lef" }
  puts "handoff_physical: wrote [relative $lef]"
}

# Pin list
# Each pin is listed with the die edge nearest its centre and its place
# along that edge, counted from 1 at the west end of the north and south
# edges and at the south end of the east and west edges.
if {[info exists ::env(HANDOFF_PINS)] && $::env(HANDOFF_PINS) eq "1"} {
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  set edges [dict create N {} E {} S {} W {}]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { stop "port [$bterm getName] has no pin shape" }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list \
      S [expr {$y - [$die yMin]}] N [expr {[$die yMax] - $y}] \
      W [expr {$x - [$die xMin]}] E [expr {[$die xMax] - $x}]]
    set side S
    set best [dict get $gaps S]
    dict for {name gap} $gaps { if {$gap < $best} { set side $name; set best $gap } }
    set position [expr {$side in {N S} ? $x : $y}]
    dict lappend edges $side [list $position [[$box getTechLayer] getName] [$bterm getName] \
      [string tolower [$bterm getIoType]] $x $y]
  }
  set rows {}
  dict for {side pins} $edges {
    set index 0
    foreach pin [lsort -integer -index 0 [lsort -index 2 -dictionary $pins]] {
      lassign $pin position layer name direction x y
      lappend rows [list $name $direction $side [incr index] $layer \
        [format %.3f [expr {double($position) / $unit}]] \
        [format %.3f [expr {double($x) / $unit}]] [format %.3f [expr {double($y) / $unit}]]]
    }
    if {$index} { puts "handoff_physical: $index pins on the [dict get {N north E east S south W west} $side] edge" }
  }
  if {![llength $rows]} { stop "$level has no signal ports" }
  set csv $out/$level.pins.csv
  set stream [open $csv w]
  puts $stream "# $level ports by edge, written by flow/scripts/handoff_physical.tcl from [relative $::env(HANDOFF_DB)]"
  puts $stream "port,direction,edge,index,layer,position_um,x_um,y_um"
  foreach row $rows { puts $stream [join $row ,] }
  close $stream
  puts "handoff_physical: wrote [relative $csv] ([llength $rows] ports)"
}
