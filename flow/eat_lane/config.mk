# Lane partition settings

export PLATFORM         = asap7
export DESIGN_NAME      = eat_lane
export DESIGN_NICKNAME  = eat_lane

# Sources
LANE_RTL ?= $(filter-out $(wildcard $(PROJECT_ROOT)/rtl/eat_tile*.v) %/eat_sram_256x256.v,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
export VERILOG_FILES    = $(LANE_RTL)
export SDC_FILE         = $(PROJECT_ROOT)/constraints/eat_lane.func.sdc
export LANE_SHIFT_SDC   = $(PROJECT_ROOT)/constraints/eat_lane.shift.sdc

# Macros
LANE_MACROS = fakeram_256x64 fakeram7_256x32 fakeram7_64x256
export ADDITIONAL_LEFS  = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(LANE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Corners
# Synthesis maps at SS, and repair sees both SS and FF.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first because it gives the flops and the clock buffers. SLVT is
# left out because the first real synthesis mapped 36% of the cells to it.
# The adder map stays empty, so abc maps the arithmetic with its speed script
# at the clock period instead of chaining FAx1 cells.
export ASAP7_USE_VT     = LVT RVT
export ADDER_MAP_FILE  :=
export SYNTH_ARGS       =
export ABC_AREA         = 0
export SYNTH_HIERARCHICAL ?= 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Floorplan
# lane_floorplan.tcl sizes the outline from the netlist and sets DIE_AREA and
# CORE_AREA. LANE_REPAIR_GROWTH covers taps, repair and the clock tree.
# LANE_CORE_HELD keeps the core that the frozen netlist gave (sites, rows).
export LANE_UTILIZATION     = 54
export LANE_CORE_HELD       = 3189 494
export LANE_MAX_ASPECT      = 1.3
export LANE_REPAIR_GROWTH   = 1.02
export LANE_PAIR_CHANNEL    = 8.0
# The straps stop 0.4 um short of the north edge, under the pins, so that
# every rail in the pin window is fed from above. A 6 um window left the
# cells under it on their rails alone, with 26% of drop at the corner.
export LANE_PIN_WINDOW_DEPTH = 0.4
export LANE_CORE_MARGIN     = 0.54
export PRE_FLOORPLAN_TCL    = $(PROJECT_ROOT)/flow/scripts/lane_floorplan.tcl
export FOOTPRINT_TCL        = $(PROJECT_ROOT)/flow/scripts/lane_pins.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_ROOT)/flow/scripts/lane_macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export POST_TAPCELL_TCL     = $(PROJECT_ROOT)/flow/scripts/common_scan_replace.tcl
export PDN_TCL              = $(PROJECT_ROOT)/flow/scripts/lane_pdn.tcl
export POST_PDN_TCL         = $(PROJECT_ROOT)/flow/scripts/lane_pdn_check.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# Placement
export PLACE_DENSITY        = 0.58
# Repair sizes for 20% slew and load headroom, because the scan enable tree
# came out at 0.387 ns against the 0.32 ns limit once extracted.
export SLEW_MARGIN          = 20
export CAP_MARGIN           = 20
export SCAN_CHAINS          = 6
export SCAN_CHAIN_LIMIT     = 2000
# Each chain starts and ends at the scan flops nearest its own ports; the
# floorplan check holds those flops within this distance of the pins (um).
export SCAN_END_DISTANCE    = 15
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/common_scan_stitch.tcl
export TNS_END_PERCENT      = 100

# Clock tree
# Repair after the tree runs in POST_CTS_TCL, once the SDC has been read
# again with the built tree, so that the port budgets follow the mean clock
# arrival. The SRAM clock pins are taken off before the tree is built and
# hung afterwards on leaf buffers of their own, fed beside register leaves.
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/lane_cts_prepare.tcl
export POST_CTS_TCL          = $(PROJECT_ROOT)/flow/scripts/lane_cts_repair.tcl
export LANE_CTS_SDC          = $(PROJECT_ROOT)/constraints/eat_lane.func.sdc
export HOLD_SLACK_MARGIN     = 15
# Extra hold uncertainty (ps) at the SRAM clock pins during the tree step's
# repair; the stage SDC carries it to the repair at global route.
export LANE_CTS_SRAM_HOLD_EXTRA = 20
# Delay cells that the tree step's hold repair may use (lane_cts_repair.tcl).
# On lane-11's placement the tree step put 8,745 HB1xp67 (510 um2) where it
# had put 9,800 BUFx2 (714 um2), with the same worst slack.
export LANE_CTS_HOLD_CELLS = HB1xp67_ASAP7_75t_*
