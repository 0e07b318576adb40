# Liberty of one corner for the hand-off sessions
# Every Vt of the kit is read, because the lanes use LVT and RVT and the top
# SLVT as well. The clock gate's falling arc carries a condition that, once
# the gate is held open by case analysis, disables its unconditional rising
# arc, so no clock edge would pass; run-time copies in WORK drop that
# condition. The SRAMs ship one typical view each, used at every corner with
# the derates of the SDCs. A missing file stops the session.

proc handoff_read_liberty {tag work} {
  if {$tag ni {SS TT FF}} { error "no corner $tag" }
  suppress_msg 1212
  if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} { error "FLOW_HOME is not set" }
  set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $work
  foreach vt {R L SL} {
    foreach part {AO INVBUF OA SIMPLE} {
      set stamp [expr {$part eq "INVBUF" ? "220122" : "211120"}]
      set lib $platform/asap7sc7p5t_${part}_${vt}VT_${tag}_nldm_${stamp}.lib.gz
      if {![file isfile $lib]} { error "missing file $lib" }
      read_liberty $lib
    }
    set lib $platform/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    if {![file isfile $lib]} { error "missing file $lib" }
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
  foreach ram {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
    set lib $platform/$ram.lib
    if {![file isfile $lib]} { error "missing file $lib" }
    read_liberty $lib
  }
}
