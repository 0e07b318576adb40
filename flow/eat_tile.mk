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

# Lane views
# By default the top is built on views that tile-lane-views writes from the
# lane's placed database. Give TILE_LANE_VIEWS another folder, for example
# $(PROJECT_ROOT)/build/eat_lane/views from make lane-views of the routed lane,
# to build on those instead. They are then read as they are and never written.
TILE_OWN_LANE_VIEWS = $(TILE_BUILD)/lane_views
TILE_LANE_PLACED ?= $(PROJECT_ROOT)/build/eat_lane/db/3_place.odb
TILE_LANE_IDEAL_CLOCK ?= 1
TILE_LANE_VIEWS ?= $(TILE_OWN_LANE_VIEWS)
TILE_LANE_LEF   ?= $(TILE_LANE_VIEWS)/eat_lane.lef
TILE_LANE_SLOW  ?= $(TILE_LANE_VIEWS)/eat_lane_slow.lib
TILE_LANE_TYPICAL ?= $(TILE_LANE_VIEWS)/eat_lane_typical.lib
TILE_LANE_FAST  ?= $(TILE_LANE_VIEWS)/eat_lane_fast.lib
TILE_LANE_GDS   ?= $(PROJECT_ROOT)/build/eat_lane/results/asap7/eat_lane/eco/6_final.gds

TILE_ORFS_VARS = TILE_RTL='$(abspath $(TILE_RTL))' \
  TILE_LANE_LEF=$(TILE_LANE_LEF) TILE_LANE_SLOW=$(TILE_LANE_SLOW) TILE_LANE_FAST=$(TILE_LANE_FAST) \
  TILE_LANE_GDS=$(TILE_LANE_GDS)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-images tile-bumps \
  tile-paths check-floorplan-tile tile-lane-views

tile-synth: $(TILE_DB)/1_synth.odb
tile-floorplan: $(TILE_DB)/2_floorplan.odb
tile-place: $(TILE_DB)/3_place.odb
tile-cts: $(TILE_DB)/4_cts.odb
tile-grt: $(TILE_DB)/5_1_grt.odb
tile-route: $(TILE_DB)/5_route.odb
tile-final: $(TILE_DB)/6_final.odb

# Stage inputs
# Each stage counts only its own settings, so that a clock tree or routing
# setting does not place the top again.
TILE_STAGE_PATTERN = ^(export +)?
TILE_RESIZE_PATTERN = $(TILE_STAGE_PATTERN)(PRE_RESIZE|TILE_PORT)
TILE_CTS_PATTERN = $(TILE_STAGE_PATTERN)(CTS_|SKIP_CTS|HOLD_SLACK|SETUP_SLACK|PRE_CTS|POST_CTS|TILE_CTS)
TILE_GRT_PATTERN = $(TILE_STAGE_PATTERN)(PRE_GLOBAL_ROUTE|POST_GLOBAL_ROUTE|GLOBAL_ROUTE|SKIP_INCREMENTAL|TILE_GRT)
TILE_ROUTE_PATTERN = $(TILE_STAGE_PATTERN)(PRE_DETAIL_ROUTE|POST_DETAIL_ROUTE|DETAILED_ROUTE|SKIP_ANTENNA|MAX_REPAIR_ANTENNAS|FILL_CELLS|TILE_ROUTE)
TILE_FINAL_PATTERN = $(TILE_STAGE_PATTERN)(PRE_FINAL|POST_FINAL|USE_FILL|ADDITIONAL_GDS|GDS_ALLOW_EMPTY|TILE_FINAL|TILE_LANE_GDS)
tile_settings = $(shell grep -E '$(1)' $(TILE_CONFIG) | sha256sum | cut -c1-64)
TILE_SYNTH_SETTINGS = $(call tile_settings,^(export +)?(PLATFORM|DESIGN|TILE_RTL|VERILOG|SYNTH|ADDITIONAL_(LEFS|LIBS)|CORNER|ASAP7|ADDER|ABC))
TILE_EARLY_SETTINGS = $(shell grep -E '^(export +)?[A-Z]' $(TILE_CONFIG) | \
  grep -vE '$(TILE_RESIZE_PATTERN)|$(TILE_CTS_PATTERN)|$(TILE_GRT_PATTERN)|$(TILE_ROUTE_PATTERN)|$(TILE_FINAL_PATTERN)' | \
  sha256sum | cut -c1-64)
$(eval $(call content_stamp,$(TILE_STAMPS)/synth,$(TILE_RTL) $(TILE_LANE_LEF) $(TILE_LANE_SLOW) \
  $(PROJECT_ROOT)/constraints/eat_tile.func.sdc $(PROJECT_ROOT)/flow/common.mk,$(ASAP7_DONT_USE) $(TILE_SYNTH_SETTINGS)))
$(eval $(call content_stamp,$(TILE_STAMPS)/floorplan,$(TILE_SCRIPTS)/tile_die.tcl \
  $(TILE_SCRIPTS)/tile_pins.tcl $(TILE_SCRIPTS)/tile_macros.tcl $(TILE_SCRIPTS)/common_tracks.tcl \
  $(TILE_SCRIPTS)/common_scan_replace.tcl $(TILE_SCRIPTS)/tile_pdn.tcl,$(TILE_EARLY_SETTINGS)))
$(eval $(call content_stamp,$(TILE_STAMPS)/place,$(TILE_SCRIPTS)/tile_scan_stitch.tcl,$(TILE_EARLY_SETTINGS)))
$(eval $(call content_stamp,$(TILE_STAMPS)/resize,$(TILE_SCRIPTS)/tile_reset_place.tcl $(TILE_SCRIPTS)/tile_port_buffers.tcl,$(call tile_settings,$(TILE_RESIZE_PATTERN))))
$(eval $(call content_stamp,$(TILE_STAMPS)/cts,$(TILE_SCRIPTS)/tile_cts_prepare.tcl $(TILE_SCRIPTS)/tile_cts_repair.tcl \
  $(TILE_SCRIPTS)/tile_clock_common.tcl $(PROJECT_ROOT)/constraints/eat_tile.func.sdc,$(call tile_settings,$(TILE_CTS_PATTERN))))
$(eval $(call content_stamp,$(TILE_STAMPS)/grt,$(PROJECT_ROOT)/flow/common.mk,$(call tile_settings,$(TILE_GRT_PATTERN))))
$(eval $(call content_stamp,$(TILE_STAMPS)/route,$(PROJECT_ROOT)/flow/common.mk,$(call tile_settings,$(TILE_ROUTE_PATTERN))))
$(eval $(call content_stamp,$(TILE_STAMPS)/final,$(TILE_SCRIPTS)/tile_final_rc.tcl $(TILE_SCRIPTS)/tile_final_report.tcl \
  $(TILE_SCRIPTS)/tile_clock_common.tcl $(TILE_LANE_GDS),$(call tile_settings,$(TILE_FINAL_PATTERN))))

# Lane abstract and timing views from the lane's placed database
# Each corner is written in a session of its own, and the clock port has no
# driving cell, which would otherwise count into every arc of the view. The
# sessions are single-threaded and run side by side.
tile-lane-views: $(TILE_LANE_PLACED)
	@test "$(abspath $(TILE_LANE_VIEWS))" = "$(TILE_OWN_LANE_VIEWS)" || \
	  { echo "Tile lane views: $(TILE_LANE_VIEWS) is not the top's own folder and is never written"; exit 1; }
	@mkdir -p $(TILE_LANE_VIEWS)
	sed 's/^set lane_inputs \[all_inputs\]$$/set lane_inputs [all_inputs -no_clocks]/' \
	  $(PROJECT_ROOT)/constraints/eat_lane.func.sdc > $(TILE_LANE_VIEWS)/eat_lane.views.sdc
	@grep -q 'all_inputs -no_clocks' $(TILE_LANE_VIEWS)/eat_lane.views.sdc || \
	  { echo "Tile lane views: the lane SDC no longer sets its drivers on [all_inputs]"; exit 1; }
	@echo "Tile lane views: three corners side by side from $(TILE_LANE_PLACED)"
	@sessions=""; \
	for corner in slow:WC typical:TC fast:BC; do \
	  $(MAKE) --no-print-directory -C $(ORFS_FLOW) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/eat_lane/config.mk \
	    WORK_HOME=$(TILE_LANE_VIEWS)/work NUM_CORES=1 CORNER=$${corner#*:} CORNERS= \
	    TILE_LANE_PLACED=$(TILE_LANE_PLACED) TILE_LANE_VIEWS=$(TILE_LANE_VIEWS) TILE_LANE_CORNER=$${corner%:*} \
	    TILE_LANE_VIEW_SDC=$(TILE_LANE_VIEWS)/eat_lane.views.sdc TILE_LANE_IDEAL_CLOCK=$(TILE_LANE_IDEAL_CLOCK) \
	    RUN_SCRIPT=$(TILE_SCRIPTS)/tile_lane_views.tcl \
	    RUN_LOG_NAME_STEM=lane_views_$${corner%:*} run >$(TILE_LANE_VIEWS)/$${corner%:*}.out 2>&1 & \
	  sessions="$$sessions $$!"; \
	done; \
	failed=0; \
	for session in $$sessions; do wait $$session || failed=1; done; \
	cat $(TILE_LANE_VIEWS)/slow.out $(TILE_LANE_VIEWS)/typical.out $(TILE_LANE_VIEWS)/fast.out; \
	exit $$failed
	test -s $(TILE_LANE_LEF) && test -s $(TILE_LANE_SLOW) && test -s $(TILE_LANE_TYPICAL) && test -s $(TILE_LANE_FAST)

# Build the lane views first on a clean checkout
$(TILE_STAMPS)/synth: | $(TILE_LANE_LEF)

ifeq ($(abspath $(TILE_LANE_VIEWS)),$(TILE_OWN_LANE_VIEWS))
$(TILE_LANE_LEF): $(TILE_LANE_PLACED)
	$(MAKE) --no-print-directory tile-lane-views
else
$(TILE_LANE_LEF):
	@echo "Tile: no lane abstract $@"; exit 1
endif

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

# Lane reset registers, repair and detailed placement
$(TILE_DB)/3_place.odb: $(TILE_DB)/3_3_place_gp.odb $(TILE_STAMPS)/resize
	@echo "Tile: repair and detailed placement"
	$(call orfs,eat_tile,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(TILE_ORFS_VARS))
	cp $(TILE_RESULTS)/3_place.odb $@

# Clock tree, bank clocks on the register leaves, and repair
$(TILE_DB)/4_cts.odb: $(TILE_DB)/3_place.odb $(TILE_STAMPS)/cts
	@echo "Tile: clock tree"
	$(call orfs,eat_tile,clean_cts do-cts,$(TILE_ORFS_VARS))
	cp $(TILE_RESULTS)/4_cts.odb $@

# Global route with repair
$(TILE_DB)/5_1_grt.odb: $(TILE_DB)/4_cts.odb $(TILE_STAMPS)/grt
	@echo "Tile: global route"
	$(call orfs,eat_tile,clean_route do-5_1_grt,$(TILE_ORFS_VARS))
	cp $(TILE_RESULTS)/5_1_grt.odb $@

# Detailed route and filler cells
$(TILE_DB)/5_route.odb: $(TILE_DB)/5_1_grt.odb $(TILE_STAMPS)/route
	@echo "Tile: detailed route"
	$(call orfs,eat_tile,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(TILE_ORFS_VARS))
	cp $(TILE_RESULTS)/5_route.odb $@

# Metal fill, final report, netlist, parasitics and GDS
# The lane's GDS is merged in, so its stamp fails until the lane has one.
$(TILE_DB)/6_final.odb: $(TILE_DB)/5_route.odb $(TILE_STAMPS)/final
	@echo "Tile: fill, final report and GDS"
	$(call orfs,eat_tile,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(TILE_ORFS_VARS))
	$(call orfs,eat_tile,do-gds,$(TILE_ORFS_VARS))
	test -s $(TILE_RESULTS)/6_final.gds && test -s $(TILE_RESULTS)/6_final.v && test -s $(TILE_RESULTS)/6_final.spef
	cp $(TILE_RESULTS)/6_final.odb $@

# Global route of the placed top that allows overflow, for the congestion figures
.PHONY: tile-congestion
tile-congestion: $(TILE_DB)/3_place.odb
	$(call orfs,eat_tile,run,$(TILE_ORFS_VARS) RUN_SCRIPT=$(TILE_SCRIPTS)/tile_congestion.tcl RUN_LOG_NAME_STEM=tile_congestion)
	@grep -A11 "^Layer  *Resource" $(TILE_LOGS)/tile_congestion.log | tail -12

# Congestion map and layout pictures: make tile-images TILE_IMAGE_STAGE=6_final
TILE_IMAGE_STAGE ?= 3_place
TILE_PICTURES ?= $(PROJECT_ROOT)/runs/tile
tile-images: $(TILE_DB)/$(TILE_IMAGE_STAGE).odb
	@mkdir -p $(TILE_PICTURES)
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen TILE_GRT_DB=$< TILE_PICTURES=$(TILE_PICTURES) \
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
# It has no signal wires yet, so the wire layers are checked on the final
# database alone (check-floorplan-final).
check-floorplan-tile: $(TILE_DB)/3_3_place_gp.odb
	openroad -python -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/scripts/check_floorplan_tile.py --placed $< $(TILE_CONFIG)

# CI: early sign-off and floorplan check of the placed top, side by side
.PHONY: tile-ci
tile-ci: $(TILE_DB)/3_3_place_gp.odb
	@$(MAKE) --no-print-directory check-floorplan-tile NUM_CORES=1 >$(TILE_BUILD)/check_floorplan_tile.out 2>&1 & \
	check=$$!; \
	$(MAKE) --no-print-directory tile-early; early=$$?; \
	wait $$check; check=$$?; \
	cat $(TILE_BUILD)/check_floorplan_tile.out; \
	test $$early -eq 0 && test $$check -eq 0

# Cells and flops of the top alone, from the synthesized netlist
.PHONY: tile-counts
tile-counts: $(TILE_DB)/1_synth.odb
	@mkdir -p $(PROJECT_ROOT)/runs
	$(call orfs,eat_tile,run,$(TILE_ORFS_VARS) RUN_SCRIPT=$(TILE_SCRIPTS)/tile_counts.tcl RUN_LOG_NAME_STEM=tile_counts TILE_COUNTS=$(PROJECT_ROOT)/runs/tile_synth_counts.txt)
