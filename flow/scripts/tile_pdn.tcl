# Tile power grid

# Connect supply pins
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails and straps of the band
# M5 and M6 use the lane's widths and offsets. M6 has the lane's 5.4 um pitch;
# M5 has 5.4 um, twice the lane's 2.7 um.
define_pdn_grid -name {tile} -voltage_domains {CORE}
add_pdn_stripe -grid {tile} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {tile} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {tile} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {tile} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {tile} -layer {M7} -width {0.544} -spacing {0.64} -pitch {10.8} -offset {2.0}

# Supply layers over the whole die
add_pdn_stripe -grid {tile} -layer {M8} -width {1.6} -spacing {1.2} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {tile} -layer {M9} -width {1.6} -spacing {1.2} -pitch {10.8} -offset {2.0}

# Vias of the band
# V6 arrays at the default pitch break the deck's cut spacing, and so do V8
# arrays, so both get a wider cut pitch.
add_pdn_connect -grid {tile} -layers {M1 M2}
add_pdn_connect -grid {tile} -layers {M2 M5}
add_pdn_connect -grid {tile} -layers {M5 M6}
add_pdn_connect -grid {tile} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {tile} -layers {M7 M8}
add_pdn_connect -grid {tile} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: short M7 straps from their M6 pins to M8
# The straps are sparse because M7 over the lanes is the top's signal layer.
define_pdn_grid -name {tile_lanes} -voltage_domains {CORE} -macro -cells {eat_lane} \
  -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_stripe -grid {tile_lanes} -layer {M7} -width {0.544} -spacing {0.64} -pitch {21.6} -offset {2.0}
add_pdn_connect -grid {tile_lanes} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {tile_lanes} -layers {M7 M8}

# Banks: band M5 straps onto their M4 supply pins
define_pdn_grid -name {tile_banks} -voltage_domains {CORE} -macro -cells {fakeram7_256x256} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {tile_banks} -layers {M4 M5}
