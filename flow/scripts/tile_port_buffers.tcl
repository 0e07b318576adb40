# Tile south and east port buffers and channel repeaters
#
# The south pins lie in the channel (TILE_CHANNEL_SITES) between u_lane2 and
# u_lane3, below the band, and the east pins (upd_*) lie in the stream
# channel between the east bank rows, from the east edge to the inner banks.
# Each channel's soft blockage keeps global placement out of it, so global
# placement puts each of these ports' buffers at the channel's inner end.
# The port or a register in the band would then drive the whole channel's
# length of wire alone, and global route's estimate reads the slew of such a
# wire as about half of the extracted figure, so repair does not see it.
#
# Each south and east port's buffer is therefore moved onto its port, and
# repeaters (TILE_PORT_REPEATER_CELL) go in at equal steps into the channel,
# at most TILE_PORT_REPEATER_SPAN um apart, as far as the rest of the net or
# the channel's inner end, whichever is nearer. Beyond the channel the nets
# are left to repair: repeaters carried on to the upper lanes would lengthen
# the scan ports' paths more than repair can recover. The script runs after
# global placement and before repair, which then sizes the buffers and
# repeaters; detailed placement legalizes them in the channel. The west
# ports stay where global placement put their buffers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set span [expr {$::env(TILE_PORT_REPEATER_SPAN) * $dbu}]
set repeater_cell $::env(TILE_PORT_REPEATER_CELL)
if {[[ord::get_db] findMaster $repeater_cell] eq "NULL"} {
  utl::error FLW 940 "No master $repeater_cell for the channel repeaters"
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Timing pin of an instance pin, found by name one at a time: a list of
# names with escaped brackets does not survive get_pins
proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 942 "No timing pin $name" }
  return $pin
}

proc term_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The south channel ends where the lanes beside it end
set channel_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eat_lane"} continue
  set box [$inst getBBox]
  if {[$box yMin] - [$die yMin] < 5 * $dbu} { set channel_top [expr {max($channel_top, [$box yMax])}] }
}
if {$channel_top - [$die yMin] < 50 * $dbu} {
  utl::error FLW 943 "No lane stands on the south edge, so the channel has no end"
}

# The east stream channel ends at the inner east banks
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set channel_west [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set box [$inst getBBox]
  if {[$box xMin] > $die_middle} { set channel_west [expr {min($channel_west, [$box xMin])}] }
}
if {[$die xMax] - $channel_west < 30 * $dbu} {
  utl::error FLW 944 "No bank stands in the east half, so the east channel has no end"
}

# Ports with a buffer of their own, on the south and east edges
set ports {}
set found [dict create south 0 east 0]
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  lappend ports [list $bterm $buffer [$bterm getIoType] $side]
  dict incr found $side
}
if {[dict get $found south] < 100} {
  utl::error FLW 941 "Found [dict get $found south] buffered south ports, expected the channel's 148 less the clocks"
}
if {[dict get $found east] < 260} {
  utl::error FLW 945 "Found [dict get $found east] buffered east ports, expected the 268 update pins"
}

# Move each buffer onto its port
set moved [dict create south 0 east 0]
foreach entry $ports {
  lassign $entry bterm buffer direction side
  lassign [term_centre $bterm] port_x port_y
  set master [$buffer getMaster]
  if {$side eq "south"} {
    $buffer setLocation [expr {$port_x - [$master getWidth] / 2}] [expr {$port_y}]
  } else {
    $buffer setLocation [expr {[$die xMax] - [$master getWidth]}] [expr {$port_y - [$master getHeight] / 2}]
  }
  $buffer setPlacementStatus PLACED
  dict incr moved $side
}

# Repeaters between each buffer and the rest of its net
# Each side has a unit step into its channel (inward) and one across it, and
# its channel's depth from the port.
estimate_parasitics -placement
set inserted [dict create south 0 east 0]
set longest [dict create south 0 east 0]
foreach entry $ports {
  lassign $entry bterm buffer direction side
  lassign [term_centre $bterm] port_x port_y
  if {$side eq "south"} {
    lassign {0 1 1 0} in_x in_y across_x across_y
    set depth [expr {$channel_top - $port_y}]
  } else {
    lassign {-1 0 0 1} in_x in_y across_x across_y
    set depth [expr {$port_x - $channel_west}]
  }
  if {$direction eq "INPUT"} {
    set net [[$buffer findITerm Y] getNet]
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer} { lappend others $iterm }
    }
    set load_pins {}
    foreach iterm $others { lappend load_pins [timing_pin $iterm] }
  } else {
    set net [[$buffer findITerm A] getNet]
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $buffer && [$iterm isOutputSignal]} { lappend others $iterm }
    }
    set load_pins [list [timing_pin [$buffer findITerm A]]]
  }
  if {![llength $others]} continue

  # The nearest pin of the rest of the net sets the length to cover
  set nearest {}
  set nearest_distance -1
  foreach iterm $others {
    lassign [iterm_centre $iterm] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$nearest_distance < 0 || $distance < $nearest_distance} {
      set nearest [list $x $y]
      set nearest_distance $distance
    }
  }
  dict set longest $side [expr {max([dict get $longest $side], $nearest_distance)}]

  # Repeaters into the channel, as far as the nearer of its end and the pin:
  # first straight in from the port, then across towards the pin
  lassign $nearest far_x far_y
  set length [expr {min($nearest_distance, $depth)}]
  set count [expr {int(ceil(double($length) / $span)) - 1}]
  if {$count < 1} continue
  set far_in [expr {($far_x - $port_x) * $in_x + ($far_y - $port_y) * $in_y}]
  set rise [expr {min($far_in, $depth)}]
  set run [expr {($far_x - $port_x) * $across_x + ($far_y - $port_y) * $across_y}]
  set name [$bterm getName]
  set safe [string map {[ _ ] _} $name]
  # Inputs: the one farthest in, which drives the rest of the net, goes in
  # first. Outputs: the one nearest the port, which drives its buffer.
  for {set step 1} {$step <= $count} {incr step} {
    if {$direction eq "INPUT"} {
      set fraction [expr {double($count + 1 - $step) / ($count + 1)}]
    } else {
      set fraction [expr {double($step) / ($count + 1)}]
    }
    set distance [expr {$fraction * $length}]
    if {$distance <= abs($rise)} {
      set along [expr {$rise < 0 ? -$distance : $distance}]
      set aside 0
    } else {
      set along $rise
      set aside [expr {($run < 0 ? -1 : 1) * ($distance - abs($rise))}]
    }
    set x [expr {$port_x + $along * $in_x + $aside * $across_x}]
    set y [expr {$port_y + $along * $in_y + $aside * $across_y}]
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "${safe}_repeater_$step" -net_name "${safe}_repeated_$step"]
    set load_pins [list [timing_pin [[$block findInst [get_full_name $repeater]] findITerm A]]]
    dict incr inserted $side
  }
}
puts [format "Tile ports: %d south port buffers moved onto their ports, %d repeaters at most %.0f um apart up the channel to %.1f um, nearest pins up to %.1f um away" \
  [dict get $moved south] [dict get $inserted south] [expr {double($span) / $dbu}] \
  [expr {double($channel_top) / $dbu}] [expr {double([dict get $longest south]) / $dbu}]]
puts [format "Tile ports: %d east port buffers moved onto their ports, %d repeaters at most %.0f um apart along the stream channel to %.1f um, nearest pins up to %.1f um away" \
  [dict get $moved east] [dict get $inserted east] [expr {double($span) / $dbu}] \
  [expr {double($channel_west) / $dbu}] [expr {double([dict get $longest east]) / $dbu}]]
