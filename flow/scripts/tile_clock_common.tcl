# Tile clock procedures

# Read the sign-off SDC procedures that give the mean register clock arrival
# The port budgets in the SDC count from the same mean.
source /opt/signoff/sdc.tcl

# Latest arrival of a pin at one corner over some edges, in ps
# With a clock name, only that clock's paths count, and a pin that it does not
# reach gives an empty result.
proc latest_arrival {pin_name corner {edges rise} {clock ""}} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { utl::error FLW 1001 "No timing pin $pin_name" }
  sta::worst_slack_cmd max
  set arrival ""
  foreach edge $edges {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] ne $corner} continue
      if {$clock ne "" && [lindex $tag 3] ne $clock} continue
      if {$arrival eq "" || [$path arrival] > $arrival} { set arrival [$path arrival] }
    }
    $paths finish
  }
  if {$arrival eq ""} {
    if {$clock ne ""} { return "" }
    utl::error FLW 1002 "No arrival at $pin_name at the $corner corner"
  }
  return [expr {$arrival * 1e12}]
}

# Lane clock tree insertion from its Liberty view, in ps
proc lane_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set clock_pin [string range $text $start $end]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $clock_pin -> value]} {
    utl::error FLW 1003 "No max_clock_tree_path on the clk pin of $lib_file"
  }
  return $value
}

# Compare each lane's internal flops with the top's registers
# A lane's flops are clocked at its clk pin plus its own tree, which the
# Liberty view carries as max_clock_tree_path.
proc report_lane_balance {} {
  set insertion [dict create slow [lane_insertion $::env(TILE_LANE_SLOW)] fast [lane_insertion $::env(TILE_LANE_FAST)]]
  foreach corner {slow fast} {
    set mean [expr {[mean_clock_arrival clk $corner] * 1.0}]
    puts [format "Tile clock: %s corner, top registers arrive at %.1f ps on average" $corner $mean]
    foreach lane [[ord::get_db_block] getInsts] {
      if {[[$lane getMaster] getName] ne "eat_lane"} continue
      set name [$lane getName]
      set pin_arrival [latest_arrival $name/clk $corner]
      set flops [expr {$pin_arrival + [dict get $insertion $corner]}]
      puts [format "Tile clock: %s corner, %s/clk at %.1f ps, its flops at %.1f ps, %+.1f ps from the top's mean" \
        $corner $name $pin_arrival $flops [expr {$flops - $mean}]]
    }
  }
}


# Compare each lane's reset input with the lane's 400 ps budget
# The budget counts from the top's mean register clock arrival, as the lane's
# own input delay does from its flops.
proc report_lane_resets {} {
  set mean [expr {[mean_clock_arrival clk slow] * 1.0}]
  foreach lane [[ord::get_db_block] getInsts] {
    if {[[$lane getMaster] getName] ne "eat_lane"} continue
    set arrival [expr {[latest_arrival [$lane getName]/rst_n slow {rise fall}] - $mean}]
    puts [format "Tile reset: %s/rst_n at %.1f ps after the mean clock, budget 400 ps, %s" \
      [$lane getName] $arrival [expr {$arrival <= 400.0 ? "met" : "missed"}]]
  }
}

# Drive a load pin through a chain of buffers laid toward a driver point
# The chain leaves the load in y first and then runs in x. With near set, the
# first buffer stands 2 um from the load. The rest divide the remaining length
# evenly into segments of at most spacing um. Each buffer takes over the load
# of the one before. Returns the buffer names, load end first.
proc buffer_chain {load_pin load_xy driver_xy spacing near name} {
  lassign $load_xy load_x load_y
  lassign $driver_xy driver_x driver_y
  set rise [expr {$driver_y - $load_y}]
  set run [expr {$driver_x - $load_x}]
  set length [expr {abs($rise) + abs($run)}]
  set start [expr {$near ? min(2.0, $length) : 0.0}]
  set segments [expr {max(1, int(ceil(($length - $start) / $spacing)))}]
  set distances [expr {$near ? [list $start] : {}}]
  for {set segment 1} {$segment < $segments} {incr segment} {
    lappend distances [expr {$start + $segment * ($length - $start) / $segments}]
  }
  set buffers {}
  foreach distance $distances {
    if {$distance <= abs($rise)} {
      set x $load_x
      set y [expr {$load_y + ($rise < 0 ? -$distance : $distance)}]
    } else {
      set x [expr {$load_x + ($run < 0 ? -1 : 1) * ($distance - abs($rise))}]
      set y $driver_y
    }
    set buffer [insert_buffer -buffer_cell $::tile_clock_buffer -load_pins [get_pins $load_pin] \
      -location [list $x $y] -buffer_name ${name}_buffer -net_name $name]
    set load_pin [get_full_name $buffer]/A
    lappend buffers [get_full_name $buffer]
  }
  return $buffers
}

# Centre of an instance pin in um
proc pin_centre {inst_name pin_name} {
  set block [ord::get_db_block]
  set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Report the latest clock arrival at the top's registers and banks
# The cap of 600 ps from the tile pin holds for every flop and SRAM clock pin,
# the lanes' flops included, which report_lane_balance gives.
proc report_clock_cap {} {
  foreach corner {slow fast} {
    set latest 0.0
    set latest_pin ""
    foreach inst [[ord::get_db_block] getInsts] {
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] || [string match DFF* $master_name]} {
        set pin_name [$inst getName]/CLK
      } elseif {[string match fakeram* $master_name]} {
        set pin_name [$inst getName]/clk
      } else {
        continue
      }
      set arrival [latest_arrival $pin_name $corner rise clk]
      if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
        set latest_pin $pin_name
      }
    }
    puts [format "Tile clock: %s corner, latest clk arrival %.1f ps at %s, cap 600 ps" $corner $latest $latest_pin]
  }
}
