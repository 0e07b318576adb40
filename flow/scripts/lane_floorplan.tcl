# Lane outline from utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Remove unloaded logic before sizing
# The floorplan step removes it anyway, and counted here it would leave the
# placed lane below its utilization.
eliminate_dead_logic

# Sum cells, scan growth and macros
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    incr flop_count
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}

# Size the core
set growth $::env(LANE_REPAIR_GROWTH)
set placed_area [expr {($cell_area + $scan_growth) * $growth + $macro_area}]
set core_area [expr {$placed_area / ($::env(LANE_UTILIZATION) / 100.0)}]
set max_aspect $::env(LANE_MAX_ASPECT)

# Take the lowest even row count whose outline keeps within the aspect bound
set rows [expr {2 * int(ceil(sqrt($core_area / $max_aspect) / $row_height / 2.0))}]
while 1 {
  set height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($core_area / $height / $site_width))}]
  set width [expr {$sites * $site_width}]
  if {$width / $height <= $max_aspect} break
  incr rows 2
}

puts [format "Lane outline: cells %.1f um2, scan growth %.1f um2 on %d flops, repair growth %.2f, macros %.1f um2" \
  $cell_area $scan_growth $flop_count $growth $macro_area]
puts [format "Lane outline: placed area %.1f um2 at %s%% gives %.1f um2, %d sites by %d rows, %.3f x %.3f um, aspect %.3f" \
  $placed_area $::env(LANE_UTILIZATION) $core_area $sites $rows $width $height [expr {$width / $height}]]

# Hold the core of RTL freeze
# The top's die and the hand-off views are built on this outline, so a later
# netlist must fit it. The floorplan check holds the placed utilization.
if {[info exists ::env(LANE_CORE_HELD)] && $::env(LANE_CORE_HELD) ne ""} {
  lassign $::env(LANE_CORE_HELD) sites rows
  set height [expr {$rows * $row_height}]
  set width [expr {$sites * $site_width}]
  puts [format "Lane outline: core held at %d sites by %d rows, %.3f x %.3f um, placed area at %.1f%%" \
    $sites $rows $width $height [expr {100.0 * $placed_area / ($width * $height)}]]
}

# Ring the core with a margin of whole rows and sites
# The margin keeps the outer rails and their vias inside the die.
set margin $::env(LANE_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts "Lane outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"

# Free scan_en in the flow
# The functional SDC holds scan_en at 0. Freed here, the shift paths through
# the scan inputs are timed and hold-repaired with the functional ones.
unset_case_analysis [get_ports scan_en]
