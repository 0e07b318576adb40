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

# Cut the ordered flops into equal chains
set per_chain [expr {int(ceil(double($flop_count) / $chain_count))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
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
  puts "Scan chain $chain: [llength $members] flops from [lindex $members 0] to [lindex $members end]"
}
puts "Scan stitching: $flop_count flops in $chain_count chains of at most $chain_limit"
