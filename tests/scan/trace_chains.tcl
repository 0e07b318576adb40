# Scan netlist and chain trace

set database $::env(SCAN_DATABASE)
set out_dir $::env(SCAN_OUT)
if {![file isfile $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "scan: read $database, design [$block getName]"

# Write the netlist for simulation
write_verilog $out_dir/netlist.v
puts "scan: wrote $out_dir/netlist.v"

# Give the cells without signal pins (taps, fill) empty models
set stubs [open $out_dir/physical.v w]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals && ![$master isBlock]} { puts $stubs "module $name ();\nendmodule" }
}
close $stubs

# Collect the chain links that leave a net
# Buffers pass a link on and inverters flip its polarity. A link ends at a
# scan flop's SI, a block's scan input or a scan output port.
proc chain_links {start} {
  set links {}
  set pending [list [list $start 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend links [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          lappend links [list block "[$inst getName] $index" $parity]
        }
      } elseif {$pin eq "SI"} {
        lappend links [list flop $inst $parity]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        set flip [string match INV* [$master getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$parity ^ $flip}]]
          }
        }
      }
    }
  }
  return $links
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

# Follow every chain from its input port
set report [open $out_dir/chains.txt w]
puts $report "scan_flops $scan_flops"

# Record the scan ports of each block instance
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set ports 0
  foreach mterm [$master getMTerms] {
    if {[string match "scan_in*" [$mterm getName]]} { incr ports }
  }
  if {$ports} { puts $report "block [$inst getName] master [$master getName] scan_ports $ports" }
}
set on_chain {}
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend chain_ports $index }
}
foreach index [lsort -integer $chain_ports] {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set inversions 0
  set blocks {}
  set end "open"
  while {$net ne "NULL"} {
    set links {}
    foreach link [chain_links $net] {
      lassign $link kind object parity
      if {$kind eq "flop" && [dict exists $on_chain [$object getName]]} continue
      lappend links $link
    }
    if {[llength $links] != 1} {
      set end [expr {[llength $links] ? "fork" : "open"}]
      break
    }
    lassign [lindex $links 0] kind object parity
    incr inversions $parity
    if {$kind eq "port"} {
      set end $object
      break
    } elseif {$kind eq "block"} {
      lassign $object name block_index
      lappend blocks "$name:$block_index"
      set net [[[$block findInst $name] findITerm "scan_out\[$block_index\]"] getNet]
    } else {
      dict set on_chain [$object getName] 1
      incr flops
      incr inversions [string match SDFH* [[$object getMaster] getName]]
      set net [[$object findITerm QN] getNet]
    }
  }
  puts $report "chain $index flops $flops inversions $inversions end $end blocks [join $blocks ,]"
  puts "scan: chain $index traced, $flops flops, [llength $blocks] blocks, ends at $end"
}
close $report
puts "scan: [dict size $on_chain] of $scan_flops scan flops on a chain"
