# Tile cell and flop counts

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count standard cells and their area, macros apart
set cells 0
set area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { incr macros; continue }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Count flops by the clock that reaches them
set lines {}
lappend lines [format "cells %d" $cells]
lappend lines [format "cell_area_um2 %.1f" $area]
lappend lines [format "macros %d" $macros]
foreach clock {clk pclk} {
  set flops [all_registers -clock $clock -edge_triggered -cells]
  set synchronizer_stages 0
  foreach flop $flops {
    if {[string match *stage_meta* [get_full_name $flop]]} { incr synchronizer_stages }
  }
  set scanned [expr {[llength $flops] - $synchronizer_stages}]
  lappend lines [format "flops_%s %d" $clock [llength $flops]]
  lappend lines [format "scan_flops_%s %d" $clock $scanned]
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}
lappend lines [format "clock_gates %d" $gates]

set file [open $::env(TILE_COUNTS) w]
puts $file [join $lines "\n"]
close $file
puts "Tile counts:\n[join $lines "\n"]"
