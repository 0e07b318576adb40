# Lane partition flow

LANE_BUILD   = $(PROJECT_ROOT)/build/eat_lane
LANE_RESULTS = $(LANE_BUILD)/results/asap7/eat_lane/base
LANE_LOGS    = $(LANE_BUILD)/logs/asap7/eat_lane/base
LANE_DB      = $(LANE_BUILD)/db
LANE_STAMPS  = $(LANE_BUILD)/stamps
LANE_CONFIG  = $(PROJECT_ROOT)/flow/eat_lane/config.mk
LANE_RTL    ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
LANE_ORFS_VARS = LANE_RTL='$(abspath $(LANE_RTL))'
LANE_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

.PHONY: lane-synth lane-floorplan lane-place lane-ci check-floorplan-lane

lane-synth: $(LANE_DB)/1_synth.odb
lane-floorplan: $(LANE_DB)/2_floorplan.odb
lane-place: $(LANE_DB)/3_place.odb

# Stage inputs
# Synthesis reads only some of the settings, so only those lines count for it.
LANE_SYNTH_SETTINGS = $(shell grep -E '^(export +)?(PLATFORM|DESIGN|LANE_RTL|VERILOG|LANE_MACROS|ADDITIONAL|CORNER|ASAP7|ADDER|SYNTH|ABC)' $(LANE_CONFIG) | sha256sum | cut -c1-64)
$(eval $(call content_stamp,$(LANE_STAMPS)/synth,$(LANE_RTL) \
  $(PROJECT_ROOT)/constraints/eat_lane.func.sdc $(PROJECT_ROOT)/flow/common.mk,$(ASAP7_DONT_USE) $(LANE_SYNTH_SETTINGS)))
$(eval $(call content_stamp,$(LANE_STAMPS)/floorplan,$(LANE_CONFIG) $(LANE_SCRIPTS)/lane_floorplan.tcl \
  $(LANE_SCRIPTS)/lane_pins.tcl $(LANE_SCRIPTS)/lane_macros.tcl $(LANE_SCRIPTS)/common_scan_replace.tcl \
  $(LANE_SCRIPTS)/lane_pdn.tcl $(LANE_SCRIPTS)/lane_pdn_check.tcl))
$(eval $(call content_stamp,$(LANE_STAMPS)/place,$(LANE_CONFIG) $(LANE_SCRIPTS)/common_scan_stitch.tcl))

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

# CI: the flow through global placement, held to its own logs
lane-ci: $(LANE_DB)/3_3_place_gp.odb
	@echo "Lane CI: reading the flow's logs"
	@fail=0; \
	if grep -hE "unconstrained endpoint|missing set_(input|output)_delay|unclocked" $(LANE_LOGS)/2_1_floorplan.log; then fail=1; fi; \
	if grep -hE "\[WARNING STA-[0-9]+\] .* not found\.$$" $(LANE_LOGS)/*.log; then fail=1; fi; \
	if grep -hE "\[ERROR [A-Z]+-[0-9]+\]" $(LANE_LOGS)/*.log; then fail=1; fi; \
	if ! grep -q "Lane macros: all" $(LANE_LOGS)/2_2_floorplan_macro.log; then echo "macro check did not run"; fail=1; fi; \
	if ! grep -q "Lane grid: every" $(LANE_LOGS)/2_4_floorplan_pdn.log; then echo "supply check did not run"; fail=1; fi; \
	if [ $$fail -ne 0 ]; then echo "Lane CI: FAIL"; exit 1; fi; \
	echo "Lane CI: PASS"

# Floorplan and scan targets on the placed database
check-floorplan-lane: $(LANE_DB)/3_place.odb
	openroad -python -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/scripts/check_floorplan.py eat_lane $< $(LANE_CONFIG)

# Worst paths at the slow corner after placement
.PHONY: lane-paths
lane-paths: $(LANE_DB)/3_place.odb
	$(call orfs,eat_lane,run,$(LANE_ORFS_VARS) RUN_SCRIPT=$(LANE_SCRIPTS)/lane_paths.tcl RUN_LOG_NAME_STEM=lane_paths)
	@head -30 $(LANE_BUILD)/reports/asap7/eat_lane/base/lane_paths.rpt

# Cells, flops, classes and Vt of the synthesized lane
.PHONY: lane-counts
lane-counts: $(LANE_DB)/1_synth.odb
	$(call orfs,eat_lane,run,$(LANE_ORFS_VARS) RUN_SCRIPT=$(LANE_SCRIPTS)/lane_counts.tcl RUN_LOG_NAME_STEM=lane_counts LANE_COUNTS=$(LANE_BUILD)/lane_counts.txt)
