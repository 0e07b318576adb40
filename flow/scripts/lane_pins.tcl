# Lane pin window

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Order interfaces along the edge, west to east
# The clock pin comes first, at the middle of the edge, so that the port wire
# to the tree root is short.
set interfaces {
  {clk}
  {edge_valid edge_data* edge_last edge_credit}
  {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_error cfg_rdata* busy error}
  {req_valid req_atom* req_is_value req_credit}
  {rsp_valid rsp_data*}
  {res_credit res_valid res_index* res_data*}
  {rst_n scan_en scan_in* scan_out*}
}

# Collect the ports of each group in bit order
set ordered {}
set claimed {}
foreach group $interfaces {
  foreach pattern $group {
    set names {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && [lsearch -exact $claimed $name] < 0} {
        lappend names $name
      }
    }
    set names [lsort -dictionary $names]
    lappend ordered {*}$names
    lappend claimed {*}$names
  }
}
set signal_count 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  incr signal_count
  if {[lsearch -exact $claimed [$term getName]] < 0} {
    utl::error FLW 901 "Port [$term getName] belongs to no pin group"
  }
}

# Spread the pins over the inner half of the north edge
set window_start [expr {$die_width / 2.0}]
set window_end [expr {$die_width - 1.0}]
set step [expr {($window_end - $window_start) / [llength $ordered]}]
set layers {M3 M5}
set track_offset {M3 0.009 M5 0.009}
set track_pitch {M3 0.036 M5 0.048}
set pin_width {M3 0.018 M5 0.024}
set pin_depth 0.27

# Alternate the layers and snap each pin onto its own layer's tracks
set index 0
foreach name $ordered {
  set layer [lindex $layers [expr {$index % 2}]]
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  set x [expr {$window_start + ($index + 0.5) * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
    -pin_size [list [dict get $pin_width $layer] $pin_depth] -force_to_die_boundary
  incr index
}
puts [format "Lane pins: %d of %d signal ports in %.2f to %.2f um on the north edge, %.3f um apart" \
  [llength $ordered] $signal_count $window_start $window_end $step]
