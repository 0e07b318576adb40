# Tile top settings

export PLATFORM         = asap7
export DESIGN_NAME      = eat_tile
export DESIGN_NICKNAME  = eat_tile

# Sources
# The lane is hardened on its own, so its module comes from the lane's
# Liberty view, and only the top's own modules and wrappers are read.
TILE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/eat_tile*.v) $(addprefix $(PROJECT_ROOT)/rtl/,eat_sync.v eat_clock_gate.v eat_sram_256x256.v))
export VERILOG_FILES    = $(TILE_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/eat_tile.func.sdc
export TILE_SHIFT_SDC   = $(PROJECT_ROOT)/constraints/eat_tile.shift.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Lane views
TILE_LANE_VIEWS  ?= $(PROJECT_ROOT)/build/eat_tile/lane_views
TILE_LANE_LEF    ?= $(TILE_LANE_VIEWS)/eat_lane.lef
TILE_LANE_SLOW   ?= $(TILE_LANE_VIEWS)/eat_lane_slow.lib
TILE_LANE_FAST   ?= $(TILE_LANE_VIEWS)/eat_lane_fast.lib

# Macros
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(TILE_LANE_LEF)
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(TILE_LANE_SLOW)

# Corners: synthesis maps at SS, repair sees SS and FF
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(TILE_LANE_SLOW)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(TILE_LANE_FAST)

# Synthesis
# LVT comes first because it gives the flops and the clock buffers.
export ASAP7_USE_VT     = LVT RVT SLVT
export ADDER_MAP_FILE  :=
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0
export SYNTH_HIERARCHICAL ?= 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# tile_die.tcl derives the die from the lane outline, the band and the channel.
# The stream channel between the bank rows carries the fill, edge and update
# buses, so that they need not cross the banks on M6.
export TILE_BANK_MARGIN_ROWS = 10
export TILE_STREAM_CHANNEL  = 24.0
export TILE_CHANNEL_SITES   = 185
export TILE_MAX_ASPECT      = 1.4
export TILE_ESCAPE_CHANNEL  = 8.0
export TILE_PIN_ACCESS      = 6.0
export PRE_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/scripts/tile_die.tcl
export FOOTPRINT_TCL        = $(PROJECT_ROOT)/flow/scripts/tile_pins.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_ROOT)/flow/scripts/tile_macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export PDN_TCL              = $(PROJECT_ROOT)/flow/scripts/tile_pdn.tcl

# Scan
# Synchronizer first stages stay plain flops and off the chains.
export SCAN_EXCLUDE         = *stage_meta*
export POST_TAPCELL_TCL     = $(PROJECT_ROOT)/flow/scripts/common_scan_replace.tcl
export TILE_SCAN_FIRST      = 24
export TILE_SCAN_CLK_CHAINS = 4
export TILE_SCAN_PCLK_CHAINS = 1
export SCAN_CHAIN_LIMIT     = 2000
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/tile_scan_stitch.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export PLACE_DENSITY        = 0.50
export TNS_END_PERCENT      = 100


# Lane reset registers
# Each lane's last reset stage is moved beside the lane's rst_n pin and locked
# after global placement, before repair sees its wire.
export PRE_RESIZE_TCL       = $(PROJECT_ROOT)/flow/scripts/tile_reset_place.tcl
# The same hook then moves each south and east port's buffer onto its port
# and puts repeaters into the channel at most TILE_PORT_REPEATER_SPAN um
# apart (tile_port_buffers.tcl).
export TILE_PORT_REPEATER_SPAN = 45
export TILE_PORT_REPEATER_CELL = BUFx4_ASAP7_75t_R

# Clock tree
# The clock runs from the south pin to a hub in the middle of the column.
# The lanes get a branch of their own from the hub, the builder's tree serves
# the registers, and buffers at the hub balance the two. The trunk and the
# branches are SLVT buffers every 100 um at most, which is about the length
# at which a buffer's own delay equals its wire's on M5. The banks are hung
# on the register tree after it is built, 40 ps ahead of the registers.
# Repair runs in POST_CTS_TCL once the SDC has been read again with the built
# tree, so that the port budgets follow the mean register clock arrival. The
# hold margin covers the 14.5 ps by which extracted wires made hold at the
# top worse than the flow's repair had left it, and the setup and slew
# margins cover what extraction adds to the global route's estimate (a
# 0.417 ns slew against 0.32 on a net repaired at global route).
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L
export TILE_CTS_BUFFER       = BUFx16f_ASAP7_75t_SL
export TILE_CTS_BUFFER_SPACING = 100
export TILE_CTS_BANK_ADVANCE = 40
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/tile_cts_prepare.tcl
export POST_CTS_TCL          = $(PROJECT_ROOT)/flow/scripts/tile_cts_repair.tcl
export TILE_CTS_SDC          = $(PROJECT_ROOT)/constraints/eat_tile.func.sdc
export HOLD_SLACK_MARGIN     = 20
export SETUP_SLACK_MARGIN    = 20
# At a 30% slew margin the routed top kept 3 pins over 0.32 ns in tile-6
# (input402/A at 0.3365 ns, 1.50 times the 0.224 ns that repair allowed) and
# 6 in tile-7 (up to 1.62 times). 45% leaves 0.176 ns, which stays under
# 0.32 ns at 1.62 times.
export SLEW_MARGIN           = 45

# Final report and GDS
# The lane's own GDS is merged in. The fakerams ship no GDS, so their cells
# stay empty in the top's and the lane's layout.
TILE_LANE_GDS ?= $(PROJECT_ROOT)/build/eat_lane/results/asap7/eat_lane/eco/6_final.gds
export ADDITIONAL_GDS        = $(TILE_LANE_GDS)
export GDS_ALLOW_EMPTY       = fake.*
export PRE_FINAL_REPORT_TCL  = $(PROJECT_ROOT)/flow/scripts/tile_final_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/tile_final_report.tcl
