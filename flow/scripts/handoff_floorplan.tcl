# Hand-off floorplan DEF of one level
# Usage: HANDOFF_LEVEL=eat_lane|eat_tile HANDOFF_DB=FILE HANDOFF_DEF=FILE
#   openroad -no_splash -exit flow/scripts/handoff_floorplan.tcl
# To read the DEF back: HANDOFF_LEVEL=... HANDOFF_DEF=FILE HANDOFF_LEFS='FILE ...'
#   openroad -no_splash -exit flow/scripts/handoff_floorplan.tcl

proc stop {text} {
  puts "handoff_floorplan: FAIL $text"
  exit 1
}

proc step {name body} {
  if {[catch {uplevel #0 $body} error]} { stop "$name: $error" }
}

# Summary lines in a fixed order
# The session that writes the DEF keeps them beside it, and the session that
# reads it back fails unless its own are the same, macro sizes included.
proc summary {block} {
  set lines {}
  set die [$block getDieArea]
  lappend lines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  lappend lines "rows [llength [$block getRows]]"
  set sites {}
  foreach row [$block getRows] { dict incr sites [[$row getSite] getName] }
  dict for {site count} $sites { lappend lines "site $site $count rows" }
  # DEF has one fixed status, which the database reads as FIRM and may hold as LOCKED
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set status [string map {LOCKED FIRM} [$inst getPlacementStatus]]
    set master [$inst getMaster]
    lappend lines "component [$inst getName] [$master getName] [$master getWidth] x [$master getHeight] [$inst getOrient] [$inst getLocation] $status"
  }
  foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    lappend lines "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [lsort $shapes]"
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] soft [$blockage isSoft]"
  }
  lappend lines {*}[lsort $blockages]
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructions "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  lappend lines {*}[lsort $obstructions]
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {![$net isSpecial]} continue
    set wires 0
    set vias 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { incr vias } else { incr wires }
      }
    }
    lappend lines "special net [$net getName] [$net getSigType] $wires wires $vias vias"
  }
  return $lines
}

foreach name {HANDOFF_LEVEL HANDOFF_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set level $::env(HANDOFF_LEVEL)
set def $::env(HANDOFF_DEF)
set summary_file [file rootname $def].summary
set reading [expr {[info exists ::env(HANDOFF_LEFS)] && $::env(HANDOFF_LEFS) ne ""}]

# Read the DEF back
if {$reading} {
  foreach path [concat $::env(HANDOFF_LEFS) [list $def $summary_file]] {
    if {![file isfile $path]} { stop "missing file $path" }
  }
  puts "handoff_floorplan: reading [file tail $def] back on [llength $::env(HANDOFF_LEFS)] LEF files"
  step "LEF" {
    foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
  }
  step "DEF" { read_def $def }
  set block [ord::get_db_block]
  if {[$block getName] ne $level} { stop "$def holds [$block getName], not $level" }
  set stream [open $summary_file]
  set written [split [string trimright [read $stream] \n] \n]
  close $stream
  set read [summary $block]
  if {[llength $read] != [llength $written]} {
    stop "[file tail $def] reads back as [llength $read] summary lines, written as [llength $written]"
  }
  foreach left $written right $read {
    if {$left ne $right} { stop "[file tail $def] reads back as '$right' where the database gave '$left'" }
  }
  puts "handoff_floorplan: [file tail $def] reads back the same as written ([llength $read] summary lines)"
  exit 0
}

# Read the floorplan database
set source $::env(HANDOFF_DB)
if {![file isfile $source]} { stop "missing file $source" }
puts "handoff_floorplan: $level from $source"
step "database" { read_db $source }
set block [ord::get_db_block]
if {[$block getName] ne $level} { stop "$source holds [$block getName], not $level" }

# Remove standard cells and taps
# Placed cells go as well, the taps and the top's tie cells among them.
set removed [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  dict incr removed [expr {[$inst isPlaced] ? "[string tolower [$master getType]] placed" : "unplaced"}]
  odb::dbInst_destroy $inst
}
dict for {kind count} $removed { puts "handoff_floorplan: left out $count $kind cells" }

# Remove nets that no port uses
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  odb::dbNet_destroy $net
  incr nets
}
puts "handoff_floorplan: left out $nets nets without a port"

# Count what the DEF must hold
set macros [llength [$block getInsts]]
set lines [summary $block]
if {!$macros} { stop "$level has no macro in $source" }
if {![llength [$block getRows]]} { stop "$level has no rows in $source" }
set grid [lsearch -all -inline $lines {special net *}]
if {[llength $grid] < 2} { stop "$level has [llength $grid] special nets in $source" }

# Write the DEF and its summary
file mkdir [file dirname $def]
step "write_def" { write_def $def }
if {![file isfile $def] || [file size $def] == 0} { stop "no DEF written to $def" }
set stream [open $summary_file w]
puts $stream [join $lines \n]
close $stream
foreach line $grid { puts "handoff_floorplan: $line" }
puts "handoff_floorplan: wrote $def ($macros macros, [llength [$block getBTerms]] pins, [llength [$block getRows]] rows, [llength [$block getBlockages]] blockages)"
