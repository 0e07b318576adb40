# Tile supply layer resistance

# Give M8 and M9 the extraction rules' sheet resistance
# The platform leaves both layers without resistance, and the final report's
# IR analysis then stops with PSM-0021 on the top's M8 and M9 straps.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "Tile final: M8 and M9 resistance set for the IR analysis"
