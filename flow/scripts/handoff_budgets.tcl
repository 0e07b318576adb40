# Hand-off timing budget of one level and mode
# Usage: HANDOFF_LEVEL=eat_lane|eat_tile HANDOFF_MODE=func|shift HANDOFF_DB=FILE
#   HANDOFF_SDC_IN=FILE HANDOFF_SHARES=FILE HANDOFF_BUDGET=FILE [HANDOFF_LIBS='FILE ...']
#   openroad -no_splash -exit flow/scripts/handoff_budgets.tcl

proc stop {text} {
  puts "handoff_budgets: FAIL $text"
  exit 1
}

proc step {name body} {
  if {[catch {uplevel #0 $body} error]} { stop "$name: $error" }
}

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
proc relative {path} {
  set path [file join [pwd] $path]
  if {[string first $::root/ $path] == 0} { return [string range $path [string length $::root/] end] }
  return $path
}

foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_DB HANDOFF_SDC_IN HANDOFF_SHARES HANDOFF_BUDGET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
if {$level ni {eat_lane eat_tile}} { stop "HANDOFF_LEVEL must be eat_lane or eat_tile, not '$level'" }
if {$mode ni {func shift}} { stop "HANDOFF_MODE must be func or shift, not '$mode'" }
set extra [expr {[info exists ::env(HANDOFF_LIBS)] ? $::env(HANDOFF_LIBS) : ""}]
foreach path [concat [list $::env(HANDOFF_DB) $::env(HANDOFF_SDC_IN) $::env(HANDOFF_SHARES)] $extra] {
  if {![file isfile $path]} { stop "missing file $path" }
}
set budget [file join [pwd] $::env(HANDOFF_BUDGET)]
puts "handoff_budgets: $level, $mode mode, from [relative $::env(HANDOFF_SDC_IN)]"

# Read the clock insertion shares and cap
# The flat timing script reports the built tree against these figures and
# is the only script that reads them, so they are taken from its text.
set stream [open $::env(HANDOFF_SHARES)]
set text [read $stream]
close $stream
set patterns {
  top {top part ps \(share (\d+)\)}
  lane {inside the lane ps \(share (\d+)\)}
  cap {\[lindex \$highest 0\] <= (\d+)e-12}
}
foreach {name pattern} $patterns {
  set found [regexp -all -inline $pattern $text]
  if {[llength $found] != 2} {
    stop "[relative $::env(HANDOFF_SHARES)] gives the $name figure [expr {[llength $found] / 2}] times, not once"
  }
  set share($name) [lindex $found 1]
}
set insertion [expr {$share(top) + $share(lane)}]
if {$insertion > $share(cap)} { stop "the shares $share(top) and $share(lane) ps exceed the cap of $share(cap) ps" }
puts "handoff_budgets: clk insertion $share(top) ps to the lane pins and $share(lane) ps inside, cap $share(cap) ps"

# Read the constraints on the floorplan
# Before the tree, at_mean_arrival gives the ideal clock edge, so every port
# delay comes out without a reference pin.
set work [file rootname $budget].work
file mkdir $work
source [file join [file dirname [info script]] handoff_liberty.tcl]
step "Liberty" {
  handoff_read_liberty SS $work
  foreach lib $extra { read_liberty $lib }
}
step "database" { read_db $::env(HANDOFF_DB) }
set block [ord::get_db_block]
if {[$block getName] ne $level} { stop "$::env(HANDOFF_DB) holds [$block getName], not $level" }
step "constraints" { read_sdc $::env(HANDOFF_SDC_IN) }
set written $work/$level.$mode.sdc
step "write_sdc" { write_sdc -no_timestamp -digits 4 $written }

# Join continued lines
set stream [open $written]
set commands [split [string map [list "\\\n" " "] [read $stream]] \n]
close $stream

# Collect the bus widths
foreach bterm [$block getBTerms] {
  if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base bit]} { dict lappend buses $base $bit }
}

# Sort the commands
# The ports of clk move to clk_outside, which stands for the registers on the
# other side of the boundary, and exceptions on clk cover it too. Derates
# belong to the level's own timing and are left out. A slew limit on the
# whole level is kept, since the ports' neighbours must meet it too.
set clocks {}
set groups [dict create]
set exceptions {}
set design_rules {}
set dropped [dict create]
foreach command $commands {
  set command [regsub -all {\s+} [string trim $command] " "]
  if {$command eq "" || [string index $command 0] eq "#"} continue
  set verb [lindex [split $command] 0]
  switch -- $verb {
    create_clock - set_clock_uncertainty {
      lappend clocks $command
    }
    set_input_delay - set_output_delay - set_driving_cell - set_load - set_case_analysis {
      if {![regexp {^(.*) \[get_ports \{([^\}]+)\}\]$} $command -> head port]} {
        stop "cannot read the port of '$command'"
      }
      if {$verb in {set_input_delay set_output_delay}} {
        set head [string map {"-clock [get_clocks {clk}]" "-clock [get_clocks {clk_outside}]"} $head]
      }
      dict lappend groups $head $port
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      if {[regexp {get_(pins|cells|nets)} $command]} { stop "an exception names objects inside the level: '$command'" }
      lappend exceptions [string map {"[get_clocks {clk}]" "[get_clocks {clk clk_outside}]"} $command]
    }
    set_max_transition {
      # A design-wide slew limit binds both sides of the boundary
      if {![regexp {^set_max_transition \S+ \[current_design\]$} $command]} {
        stop "a slew limit on part of the level: '$command'"
      }
      lappend design_rules $command
    }
    current_design - set_timing_derate - set_propagated_clock {
      dict incr dropped $verb
    }
    default {
      stop "no rule for '$verb' in the budget"
    }
  }
}
dict for {verb count} $dropped { puts "handoff_budgets: left out $count $verb" }
if {![llength [lsearch -all $clocks {create_clock -name clk *}]]} { stop "the SDC creates no clock clk" }

# Port list of one group, with whole buses as base[*]
proc port_list {ports} {
  set names {}
  set bits [dict create]
  foreach port $ports {
    if {[regexp {^(.+)\[(\d+)\]$} $port -> base bit]} { dict lappend bits $base $bit } else { lappend names $port }
  }
  dict for {base list} $bits {
    if {[lsort -integer $list] eq [lsort -integer [dict get $::buses $base]]} {
      lappend names "$base\[*\]"
    } else {
      foreach bit [lsort -integer $list] { lappend names "$base\[$bit\]" }
    }
  }
  return "\[get_ports {[join $names]}\]"
}

# Write the budget
set delays 0
set stream [open $budget w]
puts $stream "# generated by flow/scripts/handoff_budgets.tcl from [relative $::env(HANDOFF_SDC_IN)] and the clock insertion shares in [relative $::env(HANDOFF_SHARES)]"
puts $stream "# $level [dict get {func functional shift {scan shift}} $mode] mode budget, in ps and fF"
puts $stream ""
puts $stream "# Clocks"
foreach command $clocks { puts $stream $command }
foreach command $clocks {
  if {[regexp {^create_clock -name clk (.*) \[get_ports \{?clk\}?\]$} $command -> options]} {
    puts $stream "create_clock -name clk_outside $options"
  }
  if {[regexp {^set_clock_uncertainty (.*) clk$} $command -> options]} {
    puts $stream "set_clock_uncertainty $options clk_outside"
  }
}
puts $stream ""
puts $stream "# Clock insertion"
if {$level eq "eat_lane"} {
  puts $stream "# clk reaches the lane pin $share(top) ps after the tile pin and the lane's registers $share(lane) ps later. clk_outside stands for the top's registers, balanced to the lane's."
  puts $stream "set_clock_latency -source $share(top) \[get_clocks {clk clk_outside}\]"
  puts $stream "set_clock_latency $share(lane) \[get_clocks {clk clk_outside}\]"
} else {
  puts $stream "# clk reaches the lane pins $share(top) ps after the tile pin and every register $share(lane) ps later, $insertion ps of the $share(cap) ps cap. clk_outside stands for the neighbours' registers, balanced to the tile's."
  puts $stream "set_clock_latency $insertion \[get_clocks {clk clk_outside}\]"
}
if {[llength $design_rules]} {
  puts $stream ""
  puts $stream "# Design rules"
  foreach command $design_rules { puts $stream $command }
}
puts $stream ""
puts $stream "# Ports"
dict for {head ports} $groups {
  if {[string match set_*_delay* $head]} { incr delays [llength $ports] }
  puts $stream "$head [port_list $ports]"
}
if {[llength $exceptions]} {
  puts $stream ""
  puts $stream "# Exceptions"
  foreach command $exceptions { puts $stream $command }
}
close $stream
if {!$delays} { stop "the budget has no port delays" }
puts "handoff_budgets: wrote [relative $budget] ([llength [lsearch -all $clocks create_clock*]] clocks and clk_outside, $delays port delays in [dict size $groups] commands, [llength $exceptions] exceptions)"
file delete -force $work
