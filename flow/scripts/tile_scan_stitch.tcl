# Tile scan stitching by clock domain

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set band [expr {round(5.4 * $dbu)}]

# Find each scan flop's clock by walking the clock nets from the ports
# Buffers, inverters and clock gates pass the clock on; anything else ends it.
proc clock_sinks {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} { utl::error FLW 971 "No clock port $port_name" }
  set pending [list [$bterm getNet]]
  set seen {}
  set sinks {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $sinks
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 972 "No port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Order flops in a serpentine over bands of 20 rows
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row_band [expr {$y / $band}]
    lappend keyed [list $row_band [expr {$row_band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Find a small buffer of the first Vt
set buffer_master "NULL"
foreach vt {L R SL} {
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
  if {$buffer_master ne "NULL"} break
}

# Every scan flop must belong to exactly one domain
set clk_flops [clock_sinks clk]
set pclk_flops [clock_sinks pclk]
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
}
if {[llength $clk_flops] + [llength $pclk_flops] != $total} {
  utl::error FLW 973 "Of $total scan flops, [llength $clk_flops] are on clk and [llength $pclk_flops] on pclk"
}

# Stitch each domain into its own chains
set first $::env(TILE_SCAN_FIRST)
set domains [list \
  clk [list $clk_flops $::env(TILE_SCAN_CLK_CHAINS)] \
  pclk [list $pclk_flops $::env(TILE_SCAN_PCLK_CHAINS)]]
set chain $first
dict for {clock domain} $domains {
  lassign $domain flops chain_count
  set count [llength $flops]
  if {$count > $chain_count * $chain_limit} {
    utl::error FLW 974 "$count $clock scan flops exceed $chain_count chains of $chain_limit"
  }
  set ordered [serpentine $flops $band]
  set per_chain [expr {int(ceil(double($count) / $chain_count))}]
  for {set part 0} {$part < $chain_count} {incr part} {
    set members [lrange $ordered [expr {$part * $per_chain}] [expr {($part + 1) * $per_chain - 1}]]

    # Take the scan input through a buffer
    # buffer_ports ran before the chains existed, so it left these ports bare.
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$in_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_net_$chain"]
    [$in_buffer findITerm Y] connect $previous
    $in_buffer setLocation {*}[[lindex $members 0] getLocation]
    $in_buffer setPlacementStatus PLACED
    foreach inst $members {
      if {[[$inst findITerm SI] getNet] ne "NULL"} {
        utl::error FLW 975 "[$inst getName] is stitched already"
      }
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $previous
      }
    }

    # Drive the scan output from the last flop through a buffer
    # The RTL ties the top's scan outputs low, so the tie cell is removed first.
    set out_net [port_net "scan_out\[$chain\]"]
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
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "Scan chain $chain ($clock): [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
    incr chain
  }
}
puts "Scan stitching: [llength $clk_flops] clk and [llength $pclk_flops] pclk flops in [expr {$chain - $first}] chains"
