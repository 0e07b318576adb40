# Tile input buffers beside their ports
#
# buffer_ports puts a buffer behind each input before global placement, and
# the placer then pulls that buffer towards the input's loads. In tile-6, 254
# of the 419 inputs met their first cell more than 30 um from the port, up to
# 140 um for the scan inputs that enter through the channel between the
# southern lanes. That wire is driven by the port's driving cell, which
# repair cannot size, and the routed top missed the slew limit there
# (input402/A, 0.3365 ns at SS against 0.32). Each input whose only load is a
# buffer gets that buffer moved onto the port, so that the long wire is driven
# by a cell that repair sizes and buffers. Detailed placement legalizes it.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set far 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set box [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  lassign [$inst getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > 30 * [$block getDbUnitsPerMicron]} { incr far }
  $inst setLocation $x $y
  incr moved
}
puts "Tile ports: $moved input buffers moved onto their ports, $far of them from more than 30 um away"
