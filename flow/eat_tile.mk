# Tile top flow

TILE_BUILD   = $(PROJECT_ROOT)/build/eat_tile
TILE_RESULTS = $(TILE_BUILD)/results/asap7/eat_tile/base
TILE_REPORTS = $(TILE_BUILD)/reports/asap7/eat_tile/base
TILE_LOGS    = $(TILE_BUILD)/logs/asap7/eat_tile/base
TILE_DB      = $(TILE_BUILD)/db
TILE_STAMPS  = $(TILE_BUILD)/stamps
TILE_CONFIG  = $(PROJECT_ROOT)/flow/eat_tile/config.mk
TILE_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
TILE_RTL    ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/eat_tile*.v) $(addprefix $(PROJECT_ROOT)/rtl/,eat_sync.v eat_clock_gate.v eat_sram_256x256.v))

# Lane views, written from the lane's placed database unless given
TILE_LANE_PLACED ?= $(PROJECT_ROOT)/build/eat_lane/db/3_place.odb
TILE_LANE_IDEAL_CLOCK ?= 1
TILE_LANE_VIEWS ?= $(TILE_BUILD)/lane_views
TILE_LANE_LEF   ?= $(TILE_LANE_VIEWS)/eat_lane.lef
TILE_LANE_SLOW  ?= $(TILE_LANE_VIEWS)/eat_lane_slow.lib
TILE_LANE_TYPICAL ?= $(TILE_LANE_VIEWS)/eat_lane_typical.lib
TILE_LANE_FAST  ?= $(TILE_LANE_VIEWS)/eat_lane_fast.lib

TILE_ORFS_VARS = TILE_RTL='$(abspath $(TILE_RTL))' \
  TILE_LANE_LEF=$(TILE_LANE_LEF) TILE_LANE_SLOW=$(TILE_LANE_SLOW) TILE_LANE_FAST=$(TILE_LANE_FAST)

.PHONY: tile-synth tile-floorplan tile-place tile-grt tile-images tile-bumps tile-paths check-floorplan-tile \
  tile-lane-views

tile-synth: $(TILE_DB)/1_synth.odb
tile-floorplan: $(TILE_DB)/2_floorplan.odb
tile-place: $(TILE_DB)/3_place.odb
tile-grt: $(TILE_DB)/5_1_grt.odb

# Stage inputs
TILE_SYNTH_SETTINGS = $(shell grep -E '^(export +)?(PLATFORM|DESIGN|TILE_RTL|VERILOG|SYNTH|ADDITIONAL|CORNER|ASAP7|ADDER|ABC)' $(TILE_CONFIG) | sha256sum | cut -c1-64)
$(eval $(call content_stamp,$(TILE_STAMPS)/synth,$(TILE_RTL) $(TILE_LANE_LEF) $(TILE_LANE_SLOW) \
  $(PROJECT_ROOT)/constraints/eat_tile.func.sdc $(PROJECT_ROOT)/flow/common.mk,$(ASAP7_DONT_USE) $(TILE_SYNTH_SETTINGS)))
$(eval $(call content_stamp,$(TILE_STAMPS)/floorplan,$(TILE_CONFIG) $(TILE_SCRIPTS)/tile_die.tcl \
  $(TILE_SCRIPTS)/tile_pins.tcl $(TILE_SCRIPTS)/tile_macros.tcl \
  $(TILE_SCRIPTS)/common_scan_replace.tcl $(TILE_SCRIPTS)/tile_pdn.tcl))
$(eval $(call content_stamp,$(TILE_STAMPS)/place,$(TILE_CONFIG) $(TILE_SCRIPTS)/tile_scan_stitch.tcl))

# Lane abstract and timing views from the lane's placed database
# Each corner is written in a session of its own, and the clock port has no
# driving cell, which would otherwise count into every arc of the view.
tile-lane-views: $(TILE_LANE_PLACED)
	@mkdir -p $(TILE_LANE_VIEWS)
	sed 's/^set lane_inputs \[all_inputs\]$$/set lane_inputs [all_inputs -no_clocks]/' \
	  $(PROJECT_ROOT)/constraints/eat_lane.func.sdc > $(TILE_LANE_VIEWS)/eat_lane.views.sdc
	@grep -q 'all_inputs -no_clocks' $(TILE_LANE_VIEWS)/eat_lane.views.sdc || \
	  { echo "Tile lane views: the lane SDC no longer sets its drivers on [all_inputs]"; exit 1; }
	for corner in slow:WC typical:TC fast:BC; do \
	  $(MAKE) --no-print-directory -C $(ORFS_FLOW) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/eat_lane/config.mk \
	    WORK_HOME=$(TILE_LANE_VIEWS)/work NUM_CORES=$(NUM_CORES) CORNER=$${corner#*:} CORNERS= \
	    TILE_LANE_PLACED=$(TILE_LANE_PLACED) TILE_LANE_VIEWS=$(TILE_LANE_VIEWS) TILE_LANE_CORNER=$${corner%:*} \
	    TILE_LANE_VIEW_SDC=$(TILE_LANE_VIEWS)/eat_lane.views.sdc TILE_LANE_IDEAL_CLOCK=$(TILE_LANE_IDEAL_CLOCK) \
	    RUN_SCRIPT=$(TILE_SCRIPTS)/tile_lane_views.tcl \
	    RUN_LOG_NAME_STEM=lane_views_$${corner%:*} run || exit 1; \
	done
	test -s $(TILE_LANE_LEF) && test -s $(TILE_LANE_SLOW) && test -s $(TILE_LANE_TYPICAL) && test -s $(TILE_LANE_FAST)

# Build the lane views first on a clean checkout
$(TILE_STAMPS)/synth: | $(TILE_LANE_LEF)

$(TILE_LANE_LEF): $(TILE_LANE_PLACED)
	$(MAKE) --no-print-directory tile-lane-views

# Synthesis, the lanes as black boxes
$(TILE_DB)/1_synth.odb: $(TILE_STAMPS)/synth
	@echo "Tile: synthesis of $(words $(TILE_RTL)) files"
	$(call orfs,eat_tile,clean_synth,$(TILE_ORFS_VARS))
	$(call orfs,eat_tile,do-yosys-canonicalize do-yosys do-1_synth,$(TILE_ORFS_VARS))
	@mkdir -p $(@D)
	cp $(TILE_RESULTS)/1_synth.odb $@

# Die, pins, lanes, banks, taps, scan flops and grid
$(TILE_DB)/2_floorplan.odb: $(TILE_DB)/1_synth.odb $(TILE_STAMPS)/floorplan
	@echo "Tile: floorplan"
	$(call orfs,eat_tile,clean_floorplan do-floorplan,$(TILE_ORFS_VARS))
	cp $(TILE_RESULTS)/2_floorplan.odb $@

# Global placement and scan stitching
$(TILE_DB)/3_3_place_gp.odb: $(TILE_DB)/2_floorplan.odb $(TILE_STAMPS)/place
	@echo "Tile: global placement"
	$(call orfs,eat_tile,clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(TILE_ORFS_VARS))
	cp $(TILE_RESULTS)/3_3_place_gp.odb $@

# Repair and detailed placement
$(TILE_DB)/3_place.odb: $(TILE_DB)/3_3_place_gp.odb
	@echo "Tile: repair and detailed placement"
	$(call orfs,eat_tile,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(TILE_ORFS_VARS))
	cp $(TILE_RESULTS)/3_place.odb $@

# Global route of the placed top, for the crossbar congestion
# The route is read before clock tree synthesis, so the flow's tree step is
# stood in for by copying the placed database.
$(TILE_DB)/5_1_grt.odb: $(TILE_DB)/3_place.odb
	@echo "Tile: global route"
	cp $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/4_cts.odb
	cp $(TILE_RESULTS)/3_place.sdc $(TILE_RESULTS)/4_cts.sdc
	$(call orfs,eat_tile,do-5_1_grt,$(TILE_ORFS_VARS))
	cp $(TILE_RESULTS)/5_1_grt.odb $@

# Global route of the placed top that allows overflow, for the congestion figures
.PHONY: tile-congestion
tile-congestion: $(TILE_DB)/3_place.odb
	$(call orfs,eat_tile,run,$(TILE_ORFS_VARS) RUN_SCRIPT=$(TILE_SCRIPTS)/tile_congestion.tcl RUN_LOG_NAME_STEM=tile_congestion)
	@grep -A11 "^Layer  *Resource" $(TILE_LOGS)/tile_congestion.log | tail -12

# Congestion map and layout pictures of the placed top
tile-images: $(TILE_DB)/3_place.odb
	@mkdir -p $(PROJECT_ROOT)/runs/tile
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen TILE_GRT_DB=$< TILE_PICTURES=$(PROJECT_ROOT)/runs/tile \
	  FASTROUTE_TCL=$(ORFS_FLOW)/platforms/asap7/fastroute.tcl MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  MIN_CLK_ROUTING_LAYER=M4 openroad -gui -no_splash -exit $(TILE_SCRIPTS)/tile_images.tcl

# Bump sources for the sign-off IR analysis, from the built grid
tile-bumps: $(TILE_DB)/2_floorplan.odb
	cd $(PROJECT_ROOT) && TILE_FLOORPLAN_DB=$< TILE_BUMP_FILE=$(PROJECT_ROOT)/signoff/eat_tile.power.toml \
	  openroad -no_splash -exit $(TILE_SCRIPTS)/tile_bumps.tcl

# Worst paths at the slow corner after placement
tile-paths: $(TILE_DB)/3_place.odb
	$(call orfs,eat_tile,run,$(TILE_ORFS_VARS) RUN_SCRIPT=$(TILE_SCRIPTS)/tile_paths.tcl RUN_LOG_NAME_STEM=tile_paths)
	@head -40 $(TILE_REPORTS)/tile_paths.rpt

# Floorplan and scan targets on the database after global placement
check-floorplan-tile: $(TILE_DB)/3_3_place_gp.odb
	openroad -python -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/scripts/check_floorplan_tile.py $< $(TILE_CONFIG)

# Cells and flops of the top alone, from the synthesized netlist
.PHONY: tile-counts
tile-counts: $(TILE_DB)/1_synth.odb
	@mkdir -p $(PROJECT_ROOT)/runs
	$(call orfs,eat_tile,run,$(TILE_ORFS_VARS) RUN_SCRIPT=$(TILE_SCRIPTS)/tile_counts.tcl RUN_LOG_NAME_STEM=tile_counts TILE_COUNTS=$(PROJECT_ROOT)/runs/tile_synth_counts.txt)
