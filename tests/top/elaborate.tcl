# Top elaboration check
# Run from the repository root: yosys -c tests/top/elaborate.tcl

yosys -import

if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
    error "FLOW_HOME is not set"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the kit cells and macros as black boxes
proc read_kit_views {platform_dir} {
    read_liberty -lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    foreach macro {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
        read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
    }
}

puts "elaborate: reading kit views from $platform_dir"
read_kit_views $platform_dir

# Elaborate the tile with the lane as it stands
set sources [lsort [glob rtl/*.v]]
puts "elaborate: [llength $sources] RTL files, top eat_tile"
read_slang {*}$sources --top eat_tile
hierarchy -check -top eat_tile
design -reset

# Count the top's own logic, module by module, with the lanes left out
puts "elaborate: generic synthesis of the top without its lanes"
read_kit_views $platform_dir
read_slang {*}$sources --top eat_tile --blackboxed-module eat_lane --best-effort-hierarchy
hierarchy -check -top eat_tile
synth -top eat_tile
tee -o build/top_rtl/elaborate_stat.txt stat
puts "elaborate: done"
