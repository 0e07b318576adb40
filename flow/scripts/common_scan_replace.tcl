# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 921 "No scan_en port with a net to drive the scan enables"
}
set scan_enable_net [$scan_enable getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# Swap each plain rising-edge flop for its scan twin
# ASAP7's SDFH has the pins of DFFHQN plus SE and SI, and swapMaster refuses
# masters with different pins, so each flop is rebuilt in place.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

# Refuse flops that have no scan twin
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL)} [$master getName]] && [lsearch -exact $kept [$inst getName]] < 0} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
if {[llength $unscanned]} {
  utl::error FLW 922 "[llength $unscanned] flops have no scan twin: [lrange $unscanned 0 9]"
}
puts "Scan replacement: $swapped flops swapped to SDFH, [llength $kept] kept off the chains"
