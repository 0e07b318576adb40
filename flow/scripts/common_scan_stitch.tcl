# Scan stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set band [expr {round(5.4 * $dbu)}]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    utl::error FLW 931 "[$inst getName] is stitched already"
  }
  lassign [$inst getLocation] x y
  set row_band [expr {$y / $band}]
  set key [expr {$row_band % 2 ? -$x : $x}]
  lappend flops [list $row_band $key [$inst getName]]
}
set flop_count [llength $flops]
if {$flop_count > $chain_count * $chain_limit} {
  utl::error FLW 932 "$flop_count scan flops exceed $chain_count chains of $chain_limit"
}

# Order them in a serpentine over bands of 20 rows
set ordered {}
foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
  lappend ordered [lindex $flop 2]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 933 "No port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find a small buffer of the first Vt
set buffer_master "NULL"
foreach vt {L R SL} {
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
  if {$buffer_master ne "NULL"} break
}

# Take each chain's first and last flop from beside its own scan port
# A chain cut from the serpentine starts and ends wherever its band range
# does, up to the far edge of the die, and its port path would then cross the
# die. The flops nearest each port are taken out of the serpentine first, so
# that the ports' paths stay short and the long hops are shift paths between
# two flops, which have the whole cycle.
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 934 "No port $name" }
  set box [$bterm getBBox]
  if {[$box xMax] <= [$box xMin] && [$box yMax] <= [$box yMin]} {
    utl::error FLW 935 "Port $name is not placed"
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_flop {name taken_name} {
  upvar $taken_name taken
  lassign [pin_center $name] px py
  set best ""
  set best_distance -1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst_name [$inst getName]
    if {[info exists taken($inst_name)]} continue
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $inst_name
      set best_distance $distance
    }
  }
  if {$best eq ""} { utl::error FLW 936 "No scan flop left for $name" }
  set taken($best) 1
  return $best
}
array set taken {}
set chain_first {}
set chain_last {}
if {$flop_count < 3 * $chain_count} {
  utl::error FLW 937 "$flop_count scan flops are too few for $chain_count chains"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_first [nearest_flop "scan_in\[$chain\]" taken]
  lappend chain_last [nearest_flop "scan_out\[$chain\]" taken]
}
set middle {}
foreach name $ordered {
  if {![info exists taken($name)]} { lappend middle $name }
}

# Cut the rest of the order into equal chains between those ends
set per_chain [expr {int(ceil(double([llength $middle]) / $chain_count))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [list [lindex $chain_first $chain] \
    {*}[lrange $middle [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] \
    [lindex $chain_last $chain]]
  # Take the scan input through a buffer
  # buffer_ports ran before the chains existed, so it left these ports bare.
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block "scan_in_net_$chain"]
  [$in_buffer findITerm Y] connect $previous
  $in_buffer setLocation {*}[[$block findInst [lindex $members 0]] getLocation]
  $in_buffer setPlacementStatus PLACED
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Drive the scan output from the last flop through a buffer
  # A constant output can share its net with the other scan outputs.
  set out_net [port_net "scan_out\[$chain\]"]
  if {[llength [$out_net getBTerms]] > 1} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $bterm connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set loads 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
      }
      if {!$loads} { odb::dbInst_destroy $driver }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[$block findInst [lindex $members end]] getLocation]
  $buffer setPlacementStatus PLACED
  set first_box [[$block findInst [lindex $members 0]] getBBox]
  set last_box [[$block findInst [lindex $members end]] getBBox]
  lassign [pin_center "scan_in\[$chain\]"] in_x in_y
  lassign [pin_center "scan_out\[$chain\]"] out_x out_y
  puts [format "Scan chain %d: %d flops from %s (%.2f um from scan_in) to %s (%.2f um from scan_out)" \
    $chain [llength $members] [lindex $members 0] \
    [expr {double(abs([$first_box xMin] - $in_x) + abs([$first_box yMin] - $in_y)) / $dbu}] \
    [lindex $members end] \
    [expr {double(abs([$last_box xMin] - $out_x) + abs([$last_box yMin] - $out_y)) / $dbu}]]
}
puts "Scan stitching: $flop_count flops in $chain_count chains of at most $chain_limit"
