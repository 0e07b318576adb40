# Lane cell and flop counts

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the masters into classes
set classes {
  {flops        {^(SDF|DFF|DHL|DLL)}}
  {clock_gates  {^ICG}}
  {adders       {^(FA|HA|MAJ)}}
  {xor_xnor     {^X(N)?OR}}
  {and_or       {^(A|O)(O|A)I?[0-9]}}
  {buffers      {^(BUF|HB)}}
  {inverters    {^INV}}
  {ties         {^TIE}}
  {nand_nor_and_or {^(N?AND|N?OR)[0-9]}}
}

proc class_of {master_name} {
  foreach class $::classes {
    if {[regexp [lindex $class 1] $master_name]} { return [lindex $class 0] }
  }
  return other
}

# Count cells, area, Vt and units
set cells 0
set area 0.0
set macros 0
set macro_area 0.0
set by_class {}
set by_vt {L 0 R 0 SL 0}
set by_unit {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $inst_area}]
    continue
  }
  incr cells
  set area [expr {$area + $inst_area}]
  set class [class_of $master_name]
  dict update by_class $class entry {
    if {![info exists entry]} { set entry {0 0.0} }
    lassign $entry count class_area
    set entry [list [incr count] [expr {$class_area + $inst_area}]]
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} { dict incr by_vt $vt }
  set name [$inst getName]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  dict update by_unit $unit entry {
    if {![info exists entry]} { set entry {0 0} }
    lassign $entry flop_count cell_count
    if {$class eq "flops"} { incr flop_count }
    set entry [list $flop_count [incr cell_count]]
  }
}

# Write the summary
set lines {}
set flops [lindex [dict get $by_class flops] 0]
lappend lines [format "cells %d (macros %d more), standard cell area %.1f um2, macro area %.1f um2" $cells $macros $area $macro_area]
lappend lines [format "flops %d" $flops]
lappend lines ""
lappend lines "by cell class: cells, area um2"
foreach class [lsort -decreasing -real -index {1 1} [lmap {name entry} $by_class {list $name $entry}]] {
  lassign $class name entry
  lappend lines [format "  %-16s %8d %10.1f" $name {*}$entry]
}
lappend lines ""
lappend lines "by Vt: [join [lmap {vt count} $by_vt {format "%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]}] {, }]"
lappend lines ""
lappend lines "by instance under eat_lane: flops, cells"
foreach unit [lsort -decreasing -integer -index {1 1} [lmap {name entry} $by_unit {list $name $entry}]] {
  lassign $unit name entry
  lappend lines [format "  %-24s %8d %8d" $name {*}$entry]
}

set file [open $::env(LANE_COUNTS) w]
puts $file [join $lines "\n"]
close $file
puts "Lane counts:\n[join $lines "\n"]"
