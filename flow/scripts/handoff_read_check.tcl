# Chip-flow read of the tile's hand-off views
# Usage: HANDOFF_TILE=DIR HANDOFF_MODE=func|shift
#   openroad -no_splash -exit flow/scripts/handoff_read_check.tcl

proc stop {text} {
  puts "handoff_read_check: FAIL $text"
  exit 1
}

proc step {name body} {
  if {[catch {uplevel #0 $body} error]} { stop "$name: $error" }
}

foreach name {HANDOFF_TILE HANDOFF_MODE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set tile $::env(HANDOFF_TILE)
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift}} { stop "HANDOFF_MODE must be func or shift, not '$mode'" }
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {slow SS typical TT fast FF}

# Check the files
set kit_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} { lappend kit_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set lef $tile/eat_tile.lef
set sdc $tile/eat_tile.$mode.budget.sdc
set needed [concat $kit_lefs [list $lef $sdc]]
dict for {corner tag} $corners {
  lappend needed $tile/eat_tile_$corner.lib
  foreach vt {R L SL} { lappend needed $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz }
}
foreach path $needed {
  if {![file isfile $path]} { stop "missing file $path" }
}
set work $tile/work.read_check.$mode
file mkdir $work
puts "handoff_read_check: eat_tile from $tile, $mode mode"

# Read the abstract on the kit's LEF
step "LEF" {
  foreach path $kit_lefs { read_lef $path }
  read_lef $lef
}
set master [[ord::get_db] findMaster eat_tile]
if {$master eq "NULL"} { stop "$lef has no macro eat_tile" }
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set signals [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
puts [format "handoff_read_check: abstract %.3f x %.3f um, %d signal pins, supply pins %s" \
  [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}] \
  [dict size $signals] [join [lsort $supplies] ", "]]
if {[lsort $supplies] ne {VDD VSS}} { stop "the abstract's supply pins are [lsort $supplies], not VDD and VSS" }

# Read the models, one corner each, and the budget's driving cells
step "Liberty" {
  define_corners {*}[dict keys $corners]
  dict for {corner tag} $corners {
    read_liberty -corner $corner $tile/eat_tile_$corner.lib
    foreach vt {R L SL} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    }
  }
}
dict for {corner tag} $corners {
  set cell [get_lib_cells -quiet eat_tile_$corner/eat_tile]
  if {![llength $cell]} { stop "eat_tile_$corner.lib has no cell eat_tile in library eat_tile_$corner" }
  set pins {}
  foreach pin [get_lib_pins eat_tile_$corner/eat_tile/*] {
    if {![$pin is_bus]} { dict set pins [get_name $pin] [get_property $pin direction] }
  }
  set roles {}
  set through {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
    if {[$arcs role] eq "combinational"} { lappend through "[get_name [$arcs from]] to [get_name [$arcs to]]" }
  }
  puts "handoff_read_check: $corner model, [dict size $pins] pins, [llength [$cell timing_arc_sets]] arc sets ([join [lmap {role count} $roles { list $count $role }] {, }])"
  puts "handoff_read_check: $corner model, combinational arcs [join $through {, }]"

  # Compare the pins of the abstract and the model
  set missing [lmap name [dict keys $signals] { if {[dict exists $pins $name]} continue; set name }]
  set extra [lmap name [dict keys $pins] { if {[dict exists $signals $name]} continue; set name }]
  if {[llength $missing] || [llength $extra]} {
    stop "the $corner model lacks [llength $missing] pins of the abstract ([lrange $missing 0 4]) and has [llength $extra] pins that the abstract lacks ([lrange $extra 0 4])"
  }
  dict for {name direction} $signals {
    if {[dict get $pins $name] ne $direction} { stop "$name is $direction in the abstract and [dict get $pins $name] in the $corner model" }
  }
}

# Link a one-instance wrapper with the abstract's ports
set buses {}
dict for {name direction} $signals {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set wrapper $work/eat_tile_chip.v
set stream [open $wrapper w]
puts $stream "module eat_tile_chip ("
puts $stream "  [join [dict keys $buses] ",\n  "]"
puts $stream ");"
dict for {base bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $stream "  [dict get $directions $base] $range$base;"
}
puts $stream "  eat_tile u_tile ("
puts $stream "    [join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] ",\n    "]"
puts $stream "  );"
puts $stream "endmodule"
close $stream
step "link" {
  read_verilog $wrapper
  link_design eat_tile_chip
}
set instance [get_cells -quiet u_tile]
if {![llength $instance] || [get_property $instance ref_name] ne "eat_tile"} { stop "u_tile is not linked to eat_tile" }
set connected [llength [lmap pin [get_pins u_tile/*] { if {![dict exists $signals [get_name $pin]]} continue; set pin }]]
puts "handoff_read_check: linked eat_tile_chip, u_tile has $connected signal pins on [llength [get_ports *]] ports"
if {$connected != [dict size $signals]} { stop "u_tile has $connected of the abstract's [dict size $signals] signal pins" }

# Read the budget
# The timer's warnings are caught, so that a name in the budget that matches
# nothing fails the read.
step "budget" {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} { error $error }
}
set unread [regexp -all -line {^(\[WARNING|Warning)} $warnings]
if {$unread} { stop "[file tail $sdc] gives $unread warnings on the wrapper" }
foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  puts [format "handoff_read_check: clock %s, period %g ps, %s" [get_name $clock] [get_property $clock period] \
    [expr {[llength $sources] ? "at [join $sources]" : "virtual"}]]
}

# List ports and clocks without a budget
# These are reported, not failed. The resets have no input delay, because
# the budget bounds them by set_max_delay from the port alone.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock \
  -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts -nonewline $setup_report
set findings [regexp -all -line {^(\[WARNING|Warning)} $setup_report]
puts "handoff_read_check: check_setup gives $findings warnings"

file delete -force $work
puts "handoff_read_check: PASS"
