# Tile south port buffers and channel repeaters
#
# The 148 south pins lie in the 9.990 um channel (TILE_CHANNEL_SITES, 185
# sites) between u_lane2 and u_lane3, about 135 um below the band, and the
# channel's soft blockage keeps global placement out of it. Global placement
# therefore left each south port's buffer at the band end of the channel, so
# that the port's driving cell, or a register in the band, drove some 135 um
# of M3 alone. Tile-9 signed off with two such pins over the 0.32 ns slew
# limit (input399/A on scan_in[13] at 0.339 ns, output423/A on apb_rdata[12]
# at 0.338 ns), where global route's estimate had read 0.173 and 0.170 ns.
#
# Each south port's buffer is moved onto the port, and repeaters go in at
# equal steps up the channel, at most TILE_PORT_REPEATER_SPAN um apart, as
# far as the rest of the net or the channel's end at the band, whichever is
# nearer. Beyond the channel the nets are left to repair as before: a first
# try with repeaters all the way to the upper lanes (up to eight on a net)
# took the scan ports' paths to -167.5 ps before the tree step's repair and
# -3.5 ps after it, against +22.3 ps in tile-9. Runs after global placement,
# before repair, which then sizes them; detailed placement legalizes them in
# the channel.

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

# The channel ends where the lanes beside it end
set channel_top [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eat_lane"} continue
  set box [$inst getBBox]
  if {[$box yMin] - [$die yMin] < 5 * $dbu} { set channel_top [expr {max($channel_top, [$box yMax])}] }
}
if {$channel_top - [$die yMin] < 50 * $dbu} {
  utl::error FLW 943 "No lane stands on the south edge, so the channel has no end"
}

# South ports with a buffer of their own
set ports {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] != [$die yMin]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  lappend ports [list $bterm $buffer [$bterm getIoType]]
}
if {[llength $ports] < 100} {
  utl::error FLW 941 "Found [llength $ports] buffered south ports, expected the channel's 148 less the clocks"
}

# Move each buffer onto its port
set moved 0
foreach entry $ports {
  lassign $entry bterm buffer direction
  lassign [term_centre $bterm] port_x port_y
  set master [$buffer getMaster]
  $buffer setLocation [expr {$port_x - [$master getWidth] / 2}] [expr {$port_y}]
  $buffer setPlacementStatus PLACED
  incr moved
}

# Repeaters between each buffer and the rest of its net
estimate_parasitics -placement
set inserted 0
set longest 0
foreach entry $ports {
  lassign $entry bterm buffer direction
  lassign [term_centre $bterm] port_x port_y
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
  set longest [expr {max($longest, $nearest_distance)}]

  # Repeaters up the channel, as far as the nearer of its end and the pin
  lassign $nearest far_x far_y
  set length [expr {min($nearest_distance, $channel_top - $port_y)}]
  set count [expr {int(ceil(double($length) / $span)) - 1}]
  if {$count < 1} continue
  set rise [expr {min($far_y, $channel_top) - $port_y}]
  set run [expr {$far_x - $port_x}]
  set name [$bterm getName]
  set safe [string map {[ _ ] _} $name]
  # Inputs: the one farthest up, which drives the rest of the net, goes in
  # first. Outputs: the one nearest the port, which drives its buffer.
  for {set step 1} {$step <= $count} {incr step} {
    if {$direction eq "INPUT"} {
      set fraction [expr {double($count + 1 - $step) / ($count + 1)}]
    } else {
      set fraction [expr {double($step) / ($count + 1)}]
    }
    set distance [expr {$fraction * $length}]
    if {$distance <= abs($rise)} {
      set x $port_x
      set y [expr {$port_y + ($rise < 0 ? -$distance : $distance)}]
    } else {
      set x [expr {$port_x + ($run < 0 ? -1 : 1) * ($distance - abs($rise))}]
      set y $far_y
    }
    set repeater [insert_buffer -buffer_cell $repeater_cell -load_pins $load_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "${safe}_repeater_$step" -net_name "${safe}_repeated_$step"]
    set load_pins [list [timing_pin [[$block findInst [get_full_name $repeater]] findITerm A]]]
    incr inserted
  }
}
puts [format "Tile ports: %d south port buffers moved onto their ports, %d repeaters at most %.0f um apart up the channel to %.1f um, nearest pins up to %.1f um away" \
  $moved $inserted [expr {double($span) / $dbu}] [expr {double($channel_top) / $dbu}] [expr {double($longest) / $dbu}]]
