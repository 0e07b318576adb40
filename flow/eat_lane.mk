# Lane partition flow

LANE_BUILD   = $(PROJECT_ROOT)/build/eat_lane
LANE_RESULTS = $(LANE_BUILD)/results/asap7/eat_lane/base
LANE_LOGS    = $(LANE_BUILD)/logs/asap7/eat_lane/base
LANE_DB      = $(LANE_BUILD)/db
LANE_STAMPS  = $(LANE_BUILD)/stamps
LANE_CONFIG  = $(PROJECT_ROOT)/flow/eat_lane/config.mk
LANE_RTL ?= $(filter-out $(wildcard $(PROJECT_ROOT)/rtl/eat_tile*.v) %/eat_sram_256x256.v,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
LANE_ORFS_VARS = LANE_RTL='$(abspath $(LANE_RTL))'
LANE_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-eco lane-ci check-floorplan-lane

lane-synth: $(LANE_DB)/1_synth.odb
lane-floorplan: $(LANE_DB)/2_floorplan.odb
lane-place: $(LANE_DB)/3_place.odb
lane-cts: $(LANE_DB)/4_cts.odb
lane-grt: $(LANE_DB)/5_1_grt.odb
lane-route: $(LANE_DB)/5_route.odb
lane-final: $(LANE_DB)/6_final.odb
lane-eco: $(LANE_DB)/6_eco.odb

# Stage inputs
# The top's own files are left out of the lane's sources, so that a change
# at the top does not synthesize the lane again.
# Synthesis reads only some of the settings, so only those lines count for it.
# Clock tree, routing and view settings count only for their own stages, so
# that adding one does not place the lane again.
LANE_LATE_PATTERN = ^(export +)?(CTS_|SKIP_CTS|HOLD_SLACK|PRE_CTS|POST_CTS|LANE_CTS|PRE_GLOBAL_ROUTE|POST_GLOBAL_ROUTE|GLOBAL_ROUTE|ROUTING_LAYER_ADJUSTMENT|SKIP_INCREMENTAL|DETAILED_ROUTE|LANE_VIEW)
LANE_SYNTH_SETTINGS = $(shell grep -E '^(export +)?(PLATFORM|DESIGN|LANE_RTL|VERILOG|LANE_MACROS|ADDITIONAL|CORNER|ASAP7|ADDER|SYNTH|ABC)' $(LANE_CONFIG) | sha256sum | cut -c1-64)
LANE_EARLY_SETTINGS = $(shell grep -E '^(export +)?[A-Z]' $(LANE_CONFIG) | grep -vE '$(LANE_LATE_PATTERN)' | sha256sum | cut -c1-64)
LANE_LATE_SETTINGS = $(shell grep -E '$(LANE_LATE_PATTERN)' $(LANE_CONFIG) | sha256sum | cut -c1-64)
$(eval $(call content_stamp,$(LANE_STAMPS)/synth,$(LANE_RTL) \
  $(PROJECT_ROOT)/constraints/eat_lane.func.sdc $(PROJECT_ROOT)/flow/common.mk,$(ASAP7_DONT_USE) $(LANE_SYNTH_SETTINGS)))
$(eval $(call content_stamp,$(LANE_STAMPS)/floorplan,$(LANE_SCRIPTS)/lane_floorplan.tcl $(LANE_SCRIPTS)/common_tracks.tcl \
  $(LANE_SCRIPTS)/lane_pins.tcl $(LANE_SCRIPTS)/lane_macros.tcl $(LANE_SCRIPTS)/common_scan_replace.tcl \
  $(LANE_SCRIPTS)/lane_pdn.tcl $(LANE_SCRIPTS)/lane_pdn_check.tcl,$(LANE_EARLY_SETTINGS)))
$(eval $(call content_stamp,$(LANE_STAMPS)/place,$(LANE_SCRIPTS)/common_scan_stitch.tcl,$(LANE_EARLY_SETTINGS)))
$(eval $(call content_stamp,$(LANE_STAMPS)/cts,$(LANE_SCRIPTS)/lane_cts_prepare.tcl $(LANE_SCRIPTS)/lane_cts_repair.tcl \
  $(PROJECT_ROOT)/constraints/eat_lane.func.sdc,$(LANE_LATE_SETTINGS)))

# Synthesis
$(LANE_DB)/1_synth.odb: $(LANE_STAMPS)/synth
	@echo "Lane: synthesis of $(words $(LANE_RTL)) files"
	$(call orfs,eat_lane,clean_synth,$(LANE_ORFS_VARS))
	$(call orfs,eat_lane,do-yosys-canonicalize do-yosys do-1_synth,$(LANE_ORFS_VARS))
	@mkdir -p $(@D)
	cp $(LANE_RESULTS)/1_synth.odb $@

# Floorplan, macros, taps, scan flops and grid
$(LANE_DB)/2_floorplan.odb: $(LANE_DB)/1_synth.odb $(LANE_STAMPS)/floorplan
	@echo "Lane: floorplan"
	$(call orfs,eat_lane,clean_floorplan do-floorplan,$(LANE_ORFS_VARS))
	cp $(LANE_RESULTS)/2_floorplan.odb $@

# Global placement and scan stitching
$(LANE_DB)/3_3_place_gp.odb: $(LANE_DB)/2_floorplan.odb $(LANE_STAMPS)/place
	@echo "Lane: global placement"
	$(call orfs,eat_lane,clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(LANE_ORFS_VARS))
	cp $(LANE_RESULTS)/3_3_place_gp.odb $@

# Repair and detailed placement
$(LANE_DB)/3_place.odb: $(LANE_DB)/3_3_place_gp.odb
	@echo "Lane: repair and detailed placement"
	$(call orfs,eat_lane,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(LANE_ORFS_VARS))
	cp $(LANE_RESULTS)/3_place.odb $@

# Clock tree, SRAM clocks on the register leaves, and repair
$(LANE_DB)/4_cts.odb: $(LANE_DB)/3_place.odb $(LANE_STAMPS)/cts
	@echo "Lane: clock tree"
	$(call orfs,eat_lane,clean_cts do-cts,$(LANE_ORFS_VARS))
	cp $(LANE_RESULTS)/4_cts.odb $@

# Global route
$(LANE_DB)/5_1_grt.odb: $(LANE_DB)/4_cts.odb
	@echo "Lane: global route"
	$(call orfs,eat_lane,clean_route do-5_1_grt,$(LANE_ORFS_VARS))
	cp $(LANE_RESULTS)/5_1_grt.odb $@

# Detailed route and fill
$(LANE_DB)/5_route.odb: $(LANE_DB)/5_1_grt.odb
	@echo "Lane: detailed route"
	$(call orfs,eat_lane,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(LANE_ORFS_VARS))
	cp $(LANE_RESULTS)/5_route.odb $@

# Metal fill, final report, netlist, parasitics and GDS
$(LANE_DB)/6_final.odb: $(LANE_DB)/5_route.odb
	@echo "Lane: fill, final report and GDS"
	$(call orfs,eat_lane,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(LANE_ORFS_VARS))
	$(call orfs,eat_lane,gds,$(LANE_ORFS_VARS))
	cp $(LANE_RESULTS)/6_final.odb $@

# Slew ECO on the routed lane
# Every net with a pin over the bound at the slow corner gets a buffer at its
# driver. No other cell moves, but the detailed router routes the whole lane
# again from the new global route, so the wires differ everywhere. The result
# is a flow variant of its own, whose final report, netlist, parasitics and
# GDS are the ones that sign-off, the views and the hand-off read. The bound
# is 20 ps under the 0.32 ns limit. The stage runs alone, so it takes twelve
# threads whatever NUM_CORES says, and repeats exactly at that count.
LANE_ECO_RESULTS = $(LANE_BUILD)/results/asap7/eat_lane/eco
LANE_ECO_MAX_SLEW = 300
LANE_ECO_BUFFER = BUFx4f_ASAP7_75t_R
LANE_ECO_CORES = 12
LANE_ECO_VARS = $(LANE_ORFS_VARS) FLOW_VARIANT=eco
$(eval $(call content_stamp,$(LANE_STAMPS)/eco,$(LANE_SCRIPTS)/lane_eco.tcl,$(LANE_ECO_MAX_SLEW) $(LANE_ECO_BUFFER)))

$(LANE_DB)/6_eco.odb: $(LANE_DB)/6_final.odb $(LANE_STAMPS)/eco
	@echo "Lane: slew ECO on the routed lane"
	rm -rf $(LANE_ECO_RESULTS) $(LANE_BUILD)/logs/asap7/eat_lane/eco $(LANE_BUILD)/reports/asap7/eat_lane/eco \
	  $(LANE_BUILD)/objects/asap7/eat_lane/eco
	mkdir -p $(LANE_ECO_RESULTS) $(LANE_BUILD)/logs/asap7/eat_lane/eco $(LANE_BUILD)/reports/asap7/eat_lane/eco \
	  $(LANE_BUILD)/objects/asap7/eat_lane/eco
	$(call orfs,eat_lane,run,$(LANE_ECO_VARS) NUM_CORES=$(LANE_ECO_CORES) RUN_SCRIPT=$(LANE_SCRIPTS)/lane_eco.tcl RUN_LOG_NAME_STEM=lane_eco \
	  LANE_ECO_DB=$< LANE_ECO_SDC=$(LANE_RESULTS)/6_final.sdc LANE_ECO_OUT=$(LANE_ECO_RESULTS)/5_route.odb \
	  LANE_ECO_MAX_SLEW=$(LANE_ECO_MAX_SLEW) LANE_ECO_BUFFER=$(LANE_ECO_BUFFER))
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/5_route.sdc
	$(call orfs,eat_lane,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(LANE_ECO_VARS))
	$(call orfs,eat_lane,do-gds,$(LANE_ECO_VARS))
	cp $(LANE_ECO_RESULTS)/6_final.odb $@

# CI: the flow through global placement, held to its own logs
lane-ci: $(LANE_DB)/3_3_place_gp.odb
	@echo "Lane CI: reading the flow's logs"
	@fail=0; \
	if grep -hE "unconstrained endpoint|missing set_(input|output)_delay|unclocked" $(LANE_LOGS)/2_1_floorplan.log; then fail=1; fi; \
	if grep -hE "\[WARNING STA-[0-9]+\] .* not found\.$$" $(LANE_LOGS)/[123]_*.log; then fail=1; fi; \
	if grep -hE "\[ERROR [A-Z]+-[0-9]+\]" $(LANE_LOGS)/[123]_*.log; then fail=1; fi; \
	if ! grep -q "Lane macros: all" $(LANE_LOGS)/2_2_floorplan_macro.log; then echo "macro check did not run"; fail=1; fi; \
	if ! grep -q "Lane grid: every" $(LANE_LOGS)/2_4_floorplan_pdn.log; then echo "supply check did not run"; fail=1; fi; \
	if [ $$fail -ne 0 ]; then echo "Lane CI: FAIL"; exit 1; fi; \
	echo "Lane CI: PASS"

# Floorplan and scan targets on the database that CI places
check-floorplan-lane: $(LANE_DB)/3_3_place_gp.odb
	openroad -python -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/scripts/check_floorplan.py eat_lane $< $(LANE_CONFIG)

# Worst paths at the slow corner: make lane-paths LANE_PATHS_STAGE=4_cts
LANE_PATHS_STAGE ?= 3_place
.PHONY: lane-paths
lane-paths: $(LANE_DB)/$(LANE_PATHS_STAGE).odb
	$(call orfs,eat_lane,run,$(LANE_ORFS_VARS) RUN_SCRIPT=$(LANE_SCRIPTS)/lane_paths.tcl \
	  RUN_LOG_NAME_STEM=lane_paths_$(LANE_PATHS_STAGE) LANE_PATHS_STAGE=$(LANE_PATHS_STAGE))
	@head -30 $(LANE_BUILD)/reports/asap7/eat_lane/base/lane_paths_$(LANE_PATHS_STAGE).rpt

# Cells, flops, classes and Vt of the synthesized lane
.PHONY: lane-counts
lane-counts: $(LANE_DB)/1_synth.odb
	$(call orfs,eat_lane,run,$(LANE_ORFS_VARS) RUN_SCRIPT=$(LANE_SCRIPTS)/lane_counts.tcl RUN_LOG_NAME_STEM=lane_counts LANE_COUNTS=$(LANE_BUILD)/lane_counts.txt)

# Layout picture of a lane database: make lane-image LANE_IMAGE_STAGE=4_cts
LANE_IMAGE_STAGE ?= 3_place
LANE_IMAGE_FILE ?= $(PROJECT_ROOT)/runs/lane/lane_placed.png
.PHONY: lane-image
lane-image: $(LANE_DB)/$(LANE_IMAGE_STAGE).odb
	@mkdir -p $(dir $(LANE_IMAGE_FILE))
	QT_QPA_PLATFORM=offscreen LANE_IMAGE_DB=$< LANE_IMAGE=$(LANE_IMAGE_FILE) \
	  openroad -gui -no_splash -exit $(LANE_SCRIPTS)/lane_images.tcl

# Timing views for the top, one session a corner
# With both corners loaded, the fast view takes the slow clock to output.
LANE_VIEW_DB ?= $(LANE_DB)/6_eco.odb
LANE_VIEW_SPEF ?= $(if $(filter %/6_eco.odb,$(LANE_VIEW_DB)),$(LANE_ECO_RESULTS)/6_final.spef)
LANE_VIEWS = $(LANE_BUILD)/views
.PHONY: lane-views
lane-views: $(LANE_VIEW_DB)
	@mkdir -p $(LANE_VIEWS)
	@for corner in slow typical fast; do \
	  echo "Lane views: $$corner corner from $<"; \
	  $(call orfs,eat_lane,run,$(LANE_ORFS_VARS) CORNERS=$$corner RUN_SCRIPT=$(LANE_SCRIPTS)/lane_views.tcl \
	    TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    RUN_LOG_NAME_STEM=lane_views_$$corner LANE_VIEW_DB=$< LANE_VIEW_SPEF=$(LANE_VIEW_SPEF) LANE_VIEWS=$(LANE_VIEWS) \
	    LANE_VIEW_SDC=$(PROJECT_ROOT)/constraints/eat_lane.func.sdc) || exit 1; \
	done
