# Flat timing of the tile and its lanes
# Usage: FLAT_LANE=RUN FLAT_TOP=RUN FLAT_CORNER=slow|fast FLAT_MODE=func|shift FLAT_REPORT=FILE [FLAT_NO_SPEF=1]
#   sta -no_splash -threads 4 -exit scripts/flat_timing.tcl
# RUN is the folder of a sign-off run (build/signoff/eat_lane, build/signoff/eat_tile).

set failures 0
set lines {}

proc say {text} {
  puts $text
  flush stdout
  lappend ::lines $text
}

proc verdict {passed text} {
  if {!$passed} { incr ::failures }
  say "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

proc stop {text} {
  puts "FAIL $text"
  puts "flat_timing: FAIL"
  exit 1
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# Run a loading step, and stop on an error
proc step {name body} {
  if {[catch {uplevel #0 $body} error]} { stop "$name: $error" }
}

# Run a report section, and fail it when it stops on an error
proc section {name body} {
  say ""
  say "== $name"
  if {[catch {uplevel #0 $body} error]} { verdict 0 "$name: the section did not complete ($error)" }
}

# Arguments
foreach name {FLAT_LANE FLAT_TOP FLAT_CORNER FLAT_MODE FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set (usage: FLAT_LANE=RUN FLAT_TOP=RUN FLAT_CORNER=slow|fast FLAT_MODE=func|shift FLAT_REPORT=FILE)"
  }
}
set root [file normalize [file join [file dirname [info script]] ..]]
set lane_run [file normalize $::env(FLAT_LANE)]
set top_run [file normalize $::env(FLAT_TOP)]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report [file normalize $::env(FLAT_REPORT)]
set estimate [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
if {$corner ni {slow fast}} { stop "FLAT_CORNER must be slow or fast, not '$corner'" }
if {$mode ni {func shift}} { stop "FLAT_MODE must be func or shift, not '$mode'" }
set tag [dict get {slow SS fast FF} $corner]
set lanes {0 1 2 3}
set banks {0 1 2 3 4 5 6 7}
say "flat_timing: eat_tile with four eat_lane, $corner corner ($tag), $mode mode"

# Input files
set lane_netlist $lane_run/layout/final.v
set top_netlist $top_run/layout/final.v
set lane_spef $lane_run/parasitics/$tag.spef
set top_spef $top_run/parasitics/$tag.spef
set sdc $root/constraints/eat_tile.$mode.sdc
set needed [list $lane_netlist $top_netlist $sdc]
if {!$estimate} { lappend needed $lane_spef $top_spef }
foreach path $needed {
  if {![file isfile $path]} { stop "missing file $path" }
}
set work [file rootname $report].work
file mkdir [file dirname $report] $work

# Liberty of the corner
# Every Vt of the kit is read, because the lane uses LVT and RVT and the top
# SLVT as well. The clock gate's falling arc carries a condition that, once
# the gate is held open by case analysis, disables its unconditional rising
# arc, so no clock edge would pass. The copies drop that condition.
suppress_msg 1212
if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} { stop "FLOW_HOME is not set" }
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
step "Liberty" {
  foreach vt {R L SL} {
    foreach part {AO INVBUF OA SIMPLE} {
      set stamp [expr {$part eq "INVBUF" ? "220122" : "211120"}]
      set lib $platform/asap7sc7p5t_${part}_${vt}VT_${tag}_nldm_${stamp}.lib.gz
      if {![file isfile $lib]} { stop "missing file $lib" }
      read_liberty $lib
    }
    set lib $platform/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    if {![file isfile $lib]} { stop "missing file $lib" }
    set stream [open $lib]
    set text [read $stream]
    close $stream
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set mended $work/[file tail $lib]
    set stream [open $mended w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $mended
  }

  # SRAM views, one typical view each for every corner
  foreach ram {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    set lib $platform/$ram.lib
    if {![file isfile $lib]} { stop "missing file $lib" }
    read_liberty $lib
  }
}
say "flat_timing: read the $tag Liberty of RVT, LVT and SLVT and four SRAM views"

# Netlists
step "link" {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  if {![link_design eat_tile]} { stop "eat_tile does not link" }
}
say "flat_timing: linked eat_tile from $top_netlist and eat_lane from $lane_netlist"

# Unlinked cells
set leaves 0
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} { lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])" }
}
foreach lane $lanes {
  set instance [get_cells -quiet u_lane$lane]
  if {![llength $instance] || ![get_property $instance is_hierarchical] || [get_property $instance ref_name] ne "eat_lane"} {
    lappend unlinked "u_lane$lane (no eat_lane netlist)"
  }
}
if {[llength $unlinked]} { stop "link: [llength $unlinked] instances have no Liberty cell or netlist: [lrange $unlinked 0 4]" }
say "PASS link: every one of $leaves leaf instances has a Liberty cell, and u_lane0 to u_lane3 are eat_lane netlists"

# Parasitics
# A flat layout names its cells with slashes, so the sign-off extraction
# writes them unescaped under '*DIVIDER |'. The reader would then split those
# names at the slash, so the copy escapes every slash and restores the
# divider.
proc spef_copy {path name} {
  set stream [open $path]
  set header [read $stream 4096]
  close $stream
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)} $header -> design] || $design ne $name} {
    stop "$path is not a SPEF of $name"
  }
  if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} { stop "$path has no *DIVIDER line" }
  if {$divider eq "/"} { return $path }
  set copy $::work/$name.[file tail $path]
  exec sed -e {s#\\/#/#g} -e {s#/#\\/#g} -e {s#^\*DIVIDER .*#*DIVIDER /#} $path > $copy
  return $copy
}

if {$estimate} {
  say "flat_timing: no parasitics read (FLAT_NO_SPEF=1), so every figure is an estimate from pin loads"
} else {
  step "parasitics" {
    read_spef [spef_copy $top_spef eat_tile]
    say "flat_timing: read $top_spef"
    set lane_copy [spef_copy $lane_spef eat_lane]
    foreach lane $lanes {
      read_spef -path u_lane$lane $lane_copy
    }
    say "flat_timing: read $lane_spef into u_lane0 to u_lane3"
  }
}

# Constraints
# The timer's warnings are caught, so that a name in the SDC that matches
# nothing in the flat netlist fails the run.
step "constraints" {
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} { error $error }
  set_propagated_clock [all_clocks]

  # The lane's own SDC gives its SRAMs, which ship a typical view only, a 10%
  # derate. That SDC is not read in a flat run, so the derate is set here.
  set lane_rams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x256}]
  set_timing_derate -early 0.90 -cell_delay $lane_rams
  set_timing_derate -late 1.10 -cell_delay $lane_rams
}
say "flat_timing: read $sdc with clocks propagated"
set unmatched [regexp -all -line {^Warning \d+: .* not found\.$} $warnings]
verdict [expr {!$unmatched}] "constraints: $unmatched names in the SDC match nothing in the flat netlist"

# Annotation
# Clock tree dummy loads and unused SRAM outputs drive no load and have no
# net in the SPEF. Every driver with a load must be annotated, as each level's
# own sign-off already requires of its nets.
section "Annotation" {
  if {$estimate} {
    say "flat_timing: not checked, since no parasitics were read"
  } else {
    set listing $work/annotation.txt
    sta::redirect_file_begin $listing
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set stream [open $listing]
    set loaded {}
    set idle 0
    set partial 0
    set kind ""
    foreach line [split [read $stream] \n] {
      if {[regexp {^Found \d+ partially} $line]} { set kind partial; continue }
      if {[regexp {^Found \d+ unannotated} $line]} { set kind none; continue }
      if {![regexp {^ (\S+)$} $line -> name]} continue
      if {$kind eq "partial"} {
        incr partial
        lappend loaded $name
        continue
      }
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { set pin [get_ports -quiet $name] }
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
      set loads 0
      if {$net ni {"" NULL}} {
        foreach other [get_pins -quiet -of_objects $net] {
          if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} { incr loads }
        }
      }
      if {$loads || ![llength $pin]} { lappend loaded $name } else { incr idle }
    }
    close $stream
    verdict [expr {![llength $loaded]}] "annotation: [llength $loaded] drivers with a load are unannotated or partly annotated ($partial partly), limit 0; $idle drivers without a load[expr {[llength $loaded] ? ": [lrange $loaded 0 4]" : ""}]"
  }
}

# Register groups by name
# The names follow the RTL: the lane's request port registers in its
# scheduler, the crossbar's queues, bank input registers, return and repeater
# registers, and every register of the lane behind its return port.
step "registers" {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  array set group {}
  foreach cell [concat [all_registers -cells] $gates] {
    set name [string map {\\ ""} [get_full_name $cell]]
    if {[regexp {^u_lane(\d)/} $name -> lane]} {
      lappend group(lane,$lane) $cell
      if {[regexp {^u_lane\d/u_scheduler/req_(valid|atom|is_value)} $name]} { lappend group(request,$lane) $cell }
    } elseif {[regexp {^u_crossbar/g_queue\[(\d)\]\.u_queue/entry_(valid|bank|row)\[(\d+)\]} $name -> lane field bit]} {
      foreach bank $banks {
        if {$field ne "bank" || $bit % 8 == $bank} { lappend group(queue,$lane,$bank) $cell }
      }
    } elseif {[regexp {^u_crossbar/g_bank\[(\d)\]\.u_arbiter/bank_(ce|we|addr)} $name -> bank]} {
      lappend group(input,$bank) $cell
    } elseif {[regexp {^u_bank(\d)/u_sram$} $name -> bank]} {
      lappend group(sram,$bank) $cell
    } elseif {[regexp {^u_crossbar/g_return\[(\d)\]\.u_return/return_(data|valid)} $name -> lane field]} {
      lappend group(return,$lane) $cell
      if {$field eq "data"} { lappend group(return_data,$lane) $cell }
    } elseif {[regexp {^u_crossbar/g_return\[(\d)\]\.u_return/(rsp_data|rsp_valid|u_repeater_gate/)} $name -> lane field]} {
      lappend group(repeater_end,$lane) $cell
      if {$field ne "u_repeater_gate/"} { lappend group(repeater,$lane) $cell }
    }
  }
}

# Worst path of a set as {slack startpoint endpoint}, or {} when none is found
# The timer frees its path ends at the next search, so only the figures are
# kept.
proc worst {side args} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$found eq "" || [$end slack] < [lindex $found 0]} {
      set found [list [$end slack] [get_property $end startpoint] [get_property $end endpoint]]
    }
  }
  return $found
}

proc describe {path} {
  lassign $path slack from to
  return "[ps $slack] ps, [string map {\\ ""} [get_full_name $from]] to [string map {\\ ""} [get_full_name $to]]"
}

# Slack overall, inside each lane and across its boundary
set worst_ends {}
section "Slack" {
  say "| scope | setup ps | hold ps |"
  foreach scope [concat all [lmap lane $lanes { list inside $lane }] [lmap lane $lanes { list across $lane }]] {
    lassign $scope kind lane
    switch $kind {
      all {
        set label "whole tile"
        set filter {}
      }
      inside {
        set label "inside u_lane$lane"
        set filter [list -from $group(lane,$lane) -to $group(lane,$lane)]
      }
      across {
        set label "across the u_lane$lane boundary"
        set filter [list -through [get_pins u_lane$lane/* -filter "name != clk"]]
      }
    }
    set figures {}
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      set end [worst $side {*}$filter]
      if {$end eq ""} {
        verdict 0 "$check $label: no path found"
        lappend figures none
        continue
      }
      lappend figures [ps [lindex $end 0]]
      verdict [expr {[lindex $end 0] >= 0}] "$check $label: [describe $end]"
      if {$kind eq "all"} { lappend worst_ends [list $side $end] }
    }
    say "| $label | [join $figures { | }] |"
  }
}

# Bank access stages
# Each stage is a single-cycle path of the read and must meet the 1250 ps
# period. The read runs at that period in functional mode only, so the stages
# are timed there.
section "Bank access" {
  if {$mode ne "func"} {
    say "flat_timing: the bank access stages are timed in func mode, and this run is $mode"
  } else {
    set stage_names {
      1 "request port to crossbar queue"
      2 "queue head to bank input register"
      3 "bank input register to SRAM pins"
      4 "SRAM to return register"
      5 "return register to repeater"
      6 "repeater to lane return port"
    }
    say "| lane | bank | stage 1 ps | stage 2 ps | stage 3 ps | stage 4 ps | stage 5 ps | stage 6 ps |"
    set stage_worst {}
    set missing 0
    set pairs_met 0
    foreach lane $lanes {
      foreach bank $banks {
        set ends [dict create \
          1 [list request,$lane queue,$lane,$bank] \
          2 [list queue,$lane,$bank input,$bank] \
          3 [list input,$bank sram,$bank] \
          4 [list sram,$bank return_data,$lane] \
          5 [list return,$lane repeater_end,$lane] \
          6 [list repeater,$lane lane,$lane]]
        set row {}
        set met 1
        dict for {stage pair} $ends {
          lassign $pair from to
          set unnamed [lmap name $pair { if {[info exists group($name)]} continue; set name }]
          if {![info exists stage_path($pair)]} {
            set stage_path($pair) [expr {[llength $unnamed] ? "" : [worst max -from $group($from) -to $group($to)]}]
          }
          set end $stage_path($pair)
          if {$end eq ""} {
            incr missing
            set met 0
            lappend row none
            set reason [expr {[llength $unnamed] ? "no register matches [join $unnamed { and }]" : "no path found"}]
            verdict 0 "bank access u_lane$lane bank $bank stage $stage ([dict get $stage_names $stage]): $reason"
            continue
          }
          lappend row [ps [lindex $end 0]]
          if {[lindex $end 0] < 0} { set met 0 }
          if {![dict exists $stage_worst $stage] || [lindex $end 0] < [lindex [dict get $stage_worst $stage] 0 0]} {
            dict set stage_worst $stage [list $end $lane $bank]
          }
        }
        incr pairs_met $met
        say "| u_lane$lane | $bank | [join $row { | }] |"
      }
      puts "flat_timing: bank access of u_lane$lane timed"
    }
    dict for {stage entry} $stage_worst {
      lassign $entry end lane bank
      verdict [expr {[lindex $end 0] >= 0}] "bank access stage $stage ([dict get $stage_names $stage]), worst at u_lane$lane bank $bank: [describe $end]"
    }
    set pairs [expr {[llength $lanes] * [llength $banks]}]
    set holds [expr {$pairs_met == $pairs && !$missing}]
    verdict $holds "bank access: $pairs_met of $pairs lane and bank pairs meet 1250 ps in all six stages, so the 6-cycle latency [expr {$holds ? "holds" : "does not hold"}]"
  }
}

# Clock insertion
# A pin's latency is taken midway between its early and late arrival, so
# that the 5% derates of the timing checks do not count against the cap. The
# timer puts the delay of the SDC's driving cell at the clk port into the
# first wire, so every latency holds it, and the cap is judged with it.
proc arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [$path arrival]
}

proc latency {pin} {
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {$early eq "" || $late eq ""} { return "" }
  return [expr {($early + $late) / 2}]
}

# First cells behind a net, with the latency of the latest
proc first_cells {net} {
  set latest ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set time [latency $pin]
    if {$time ne "" && ($latest eq "" || $time > $latest)} { set latest $time }
  }
  return $latest
}

section "Clock insertion" {
  set entry [first_cells [get_nets clk]]
  if {$entry ne ""} {
    say "flat_timing: [ps $entry] ps at the first cells behind the clk pin, from the SDC's driving cell and the pin wire"
  }
  set highest ""
  set lowest ""
  set unclocked {}
  set lane_highest {}
  foreach pin [all_registers -clock_pins -clock clk] {
    set time [latency $pin]
    set name [string map {\\ ""} [get_full_name $pin]]
    if {$time eq ""} {
      lappend unclocked $name
      continue
    }
    if {$highest eq "" || $time > [lindex $highest 0]} { set highest [list $time $name] }
    if {$lowest eq "" || $time < [lindex $lowest 0]} { set lowest [list $time $name] }
    if {[regexp {^u_lane(\d)/} $name -> lane] && (![dict exists $lane_highest $lane] || $time > [dict get $lane_highest $lane])} {
      dict set lane_highest $lane $time
    }
  }
  verdict [expr {![llength $unclocked]}] "clock insertion: [llength $unclocked] register clock pins have no clk arrival[expr {[llength $unclocked] ? ": [lrange $unclocked 0 4]" : ""}]"
  if {$highest eq ""} {
    verdict 0 "clock insertion: no register clock pin found"
  } else {
    set text "maximum [ps [lindex $highest 0]] ps at [lindex $highest 1], cap 600 ps"
    if {$corner eq "slow"} {
      verdict [expr {[lindex $highest 0] <= 600e-12}] "clock insertion: $text"
    } else {
      say "flat_timing: clock insertion $text, which is judged at the slow corner"
    }
    say "flat_timing: minimum insertion [ps [lindex $lowest 0]] ps at [lindex $lowest 1], spread [ps [expr {[lindex $highest 0] - [lindex $lowest 0]}]] ps"
  }

  # Top part up to each lane's clock root
  # The root is the first cell input behind the lane's clk pin, so the top
  # part also holds the short wire from the pin to that cell.
  say "| lane | top part ps (share 250) | inside the lane ps (share 300) | total ps (cap 600) |"
  foreach lane $lanes {
    set root_time [first_cells [get_nets -quiet u_lane$lane/clk]]
    if {$root_time eq "" || ![dict exists $lane_highest $lane]} {
      verdict 0 "clock insertion u_lane$lane: no arrival at its clock root or registers"
      continue
    }
    set total [dict get $lane_highest $lane]
    say "| u_lane$lane | [ps $root_time] | [ps [expr {$total - $root_time}]] | [ps $total] |"
    lappend top_parts $root_time
    lappend lane_parts [expr {$total - $root_time}]
  }
  if {[info exists top_parts]} {
    say "flat_timing: top part at most [ps [tcl::mathfunc::max {*}$top_parts]] ps against its 250 ps share, lane part at most [ps [tcl::mathfunc::max {*}$lane_parts]] ps against its 300 ps share"
  }
}

# Report file
if {$estimate} {
  incr failures
  say ""
  say "FAIL estimate only: no parasitics were read"
}
set result "flat_timing: [expr {$failures ? "FAIL ($failures failed)" : "PASS"}]"
set stream [open $report w]
puts $stream [join $lines \n]
close $stream

# Worst paths in full
foreach entry $worst_ends {
  lassign $entry side end
  sta::redirect_file_append_begin $report
  puts "\n== Worst [dict get {max setup min hold} $side] path"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    -from [lindex $end 1] -to [lindex $end 2]
  sta::redirect_file_end
}
set stream [open $report a]
puts $stream "\n$result"
close $stream
puts "flat_timing: report in $report"
puts $result
exit [expr {$failures ? 1 : 0}]
