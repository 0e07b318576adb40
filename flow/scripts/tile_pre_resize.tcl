# Tile steps between global placement and repair
# The lanes' reset registers go beside the lanes' rst_n pins, and the input
# buffers onto their ports, before repair sees their wires.
source [file join [file dirname [info script]] tile_reset_place.tcl]
source [file join [file dirname [info script]] tile_port_buffers.tcl]
