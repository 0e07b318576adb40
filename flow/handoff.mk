# Hand-off views of both levels
# make handoff gathers what chip integration reads, from the databases that
# the flow has built, into build/handoff/eat_lane and build/handoff/eat_tile:
# GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist,
# SPEF, SDC of each mode with its reference pins resolved, the floorplan DEF,
# the timing budget of each mode and the pin list, with a manifest of
# checksums, the commit and the run that built the databases. Like the own
# checks, it reads what the flow has built and never starts the flow, so a
# level that has not been routed makes it fail. doc/integration.rst
# describes the files, and make handoff-read reads the tile's views as a chip
# flow would.

HANDOFF = $(PROJECT_ROOT)/build/handoff
HANDOFF_LANE = $(HANDOFF)/eat_lane
HANDOFF_TILE = $(HANDOFF)/eat_tile
HANDOFF_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
HANDOFF_LANE_VIEWS ?= $(PROJECT_ROOT)/build/eat_lane/views
HANDOFF_LANE_FILES = $(LANE_ECO_RESULTS)/6_final.odb $(LANE_ECO_RESULTS)/6_final.gds $(LANE_ECO_RESULTS)/6_final.v \
  $(LANE_ECO_RESULTS)/6_final.spef $(LANE_DB)/2_floorplan.odb $(HANDOFF_LANE_VIEWS)/eat_lane.lef \
  $(foreach corner,slow typical fast,$(HANDOFF_LANE_VIEWS)/eat_lane_$(corner).lib)
HANDOFF_TILE_FILES = $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.v \
  $(TILE_RESULTS)/6_final.spef $(TILE_DB)/2_floorplan.odb
HANDOFF_SOURCES = $(LANE_ECO_RESULTS)/6_final.odb $(LANE_DB)/2_floorplan.odb $(HANDOFF_LANE_VIEWS) \
  $(TILE_RESULTS)/6_final.odb $(TILE_DB)/2_floorplan.odb

# Kit LEF for reading the floorplans back
HANDOFF_KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_CELL_LEFS = $(HANDOFF_KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(HANDOFF_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HANDOFF_LANE_LEFS = $(HANDOFF_CELL_LEFS) \
  $(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram7_64x256,$(HANDOFF_KIT_LEF)/$(ram).lef)
HANDOFF_TILE_LEFS = $(HANDOFF_CELL_LEFS) $(HANDOFF_KIT_LEF)/fakeram7_256x256.lef $(HANDOFF_LANE)/eat_lane.lef

# The run that built the databases goes into the manifest, so it must be
# named (make handoff HANDOFF_RUN=clean-3).
HANDOFF_RUN ?=
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(shell echo '$(HANDOFF_RUN)' | grep -E '^[A-Za-z0-9][A-Za-z0-9._-]*$$'),)
$(error HANDOFF_RUN is '$(HANDOFF_RUN)': name the run that built the databases, for example make handoff HANDOFF_RUN=clean-3)
endif
endif

# Floorplan DEF and budgets of one level: $(call handoff_plan,LEVEL,OUT,LEFS,EXTRA LIBERTY)
define handoff_plan
@HANDOFF_LEVEL=$(1) HANDOFF_DB=$(PROJECT_ROOT)/build/$(1)/db/2_floorplan.odb HANDOFF_DEF=$(2)/$(1).floorplan.def \
  openroad -no_splash -threads $(NUM_CORES) -exit $(HANDOFF_SCRIPTS)/handoff_floorplan.tcl \
    > $(HANDOFF)/$(1).floorplan.log 2>&1 || { tail -5 $(HANDOFF)/$(1).floorplan.log; exit 1; }
@grep '^handoff_floorplan: ' $(HANDOFF)/$(1).floorplan.log
@HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(2)/$(1).floorplan.def HANDOFF_LEFS='$(3)' \
  openroad -no_splash -threads $(NUM_CORES) -exit $(HANDOFF_SCRIPTS)/handoff_floorplan.tcl \
    > $(HANDOFF)/$(1).floorplan_read.log 2>&1 || { tail -5 $(HANDOFF)/$(1).floorplan_read.log; exit 1; }
@grep '^handoff_floorplan: ' $(HANDOFF)/$(1).floorplan_read.log
@rm -f $(2)/$(1).floorplan.summary
@for mode in func shift; do \
  HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$mode HANDOFF_DB=$(PROJECT_ROOT)/build/$(1)/db/2_floorplan.odb \
  HANDOFF_SDC_IN=$(PROJECT_ROOT)/constraints/$(1).$$mode.sdc HANDOFF_SHARES=$(PROJECT_ROOT)/scripts/flat_timing.tcl \
  HANDOFF_BUDGET=$(2)/$(1).$$mode.budget.sdc HANDOFF_LIBS='$(4)' \
  openroad -no_splash -threads $(NUM_CORES) -exit $(HANDOFF_SCRIPTS)/handoff_budgets.tcl \
    > $(HANDOFF)/$(1).$$mode.budget.log 2>&1 || { tail -5 $(HANDOFF)/$(1).$$mode.budget.log; exit 1; }; \
  grep '^handoff_budgets: wrote' $(HANDOFF)/$(1).$$mode.budget.log; \
done
endef

.PHONY: handoff handoff-lane handoff-tile handoff-read

handoff: handoff-lane handoff-tile
	@cd $(PROJECT_ROOT) && { \
	  echo "# Sprat-EAT hand-off, written by flow/handoff.mk"; \
	  echo "# run $(HANDOFF_RUN)"; \
	  echo "# commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"; \
	  for source in $(patsubst $(PROJECT_ROOT)/%,%,$(HANDOFF_SOURCES)); do echo "# from $$source"; done; \
	  find build/handoff/eat_lane build/handoff/eat_tile -maxdepth 1 -type f | sort | xargs sha256sum; \
	} > $(HANDOFF)/MANIFEST
	@! grep -n ' /' $(HANDOFF)/MANIFEST || { echo "Hand-off: the manifest names a path outside the checkout"; exit 1; }
	cp $(HANDOFF)/MANIFEST $(PROJECT_ROOT)/runs/handoff/MANIFEST
	@echo "Hand-off: $(HANDOFF), run $(HANDOFF_RUN), $$(grep -vc '^#' $(HANDOFF)/MANIFEST) files"

handoff-lane:
	@for file in $(HANDOFF_LANE_FILES); do \
	  test -s $$file || { echo "Hand-off: missing $$file (route the lane and write its views first)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_LANE) && mkdir -p $(HANDOFF_LANE)
	cp $(LANE_ECO_RESULTS)/6_final.gds $(HANDOFF_LANE)/eat_lane.gds
	cp $(LANE_ECO_RESULTS)/6_final.v $(HANDOFF_LANE)/eat_lane.v
	cp $(LANE_ECO_RESULTS)/6_final.spef $(HANDOFF_LANE)/eat_lane.spef
	cp $(HANDOFF_LANE_VIEWS)/eat_lane.lef $(HANDOFF_LANE_VIEWS)/eat_lane_slow.lib \
	  $(HANDOFF_LANE_VIEWS)/eat_lane_typical.lib $(HANDOFF_LANE_VIEWS)/eat_lane_fast.lib $(HANDOFF_LANE)/
	@for mode in func shift; do \
	  HANDOFF_LEVEL=eat_lane HANDOFF_DB=$(LANE_ECO_RESULTS)/6_final.odb HANDOFF_SPEF=$(LANE_ECO_RESULTS)/6_final.spef \
	  HANDOFF_MODE=$$mode HANDOFF_SDC_IN=$(PROJECT_ROOT)/constraints/eat_lane.$$mode.sdc \
	  HANDOFF_OUT=$(HANDOFF_LANE) HANDOFF_PINS=$$([ $$mode = func ] && echo 1 || echo 0) \
	  openroad -no_splash -threads $(NUM_CORES) -exit $(HANDOFF_SCRIPTS)/handoff_physical.tcl \
	    > $(HANDOFF)/eat_lane.$$mode.log 2>&1 || { tail -5 $(HANDOFF)/eat_lane.$$mode.log; exit 1; }; \
	  grep '^handoff_physical: wrote' $(HANDOFF)/eat_lane.$$mode.log; \
	done
	$(call handoff_plan,eat_lane,$(HANDOFF_LANE),$(HANDOFF_LANE_LEFS),)
	@rm -rf $(HANDOFF_LANE)/work.*

handoff-tile: handoff-lane
	@for file in $(HANDOFF_TILE_FILES); do \
	  test -s $$file || { echo "Hand-off: missing $$file (route the top first)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_TILE) && mkdir -p $(HANDOFF_TILE)
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF_TILE)/eat_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF_TILE)/eat_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF_TILE)/eat_tile.spef
	@for mode in func shift; do \
	  HANDOFF_LEVEL=eat_tile HANDOFF_DB=$(TILE_RESULTS)/6_final.odb HANDOFF_SPEF=$(TILE_RESULTS)/6_final.spef \
	  HANDOFF_MODE=$$mode HANDOFF_SDC_IN=$(PROJECT_ROOT)/constraints/eat_tile.$$mode.sdc \
	  HANDOFF_LIBS=$(HANDOFF_LANE)/eat_lane_slow.lib HANDOFF_OUT=$(HANDOFF_TILE) \
	  HANDOFF_LEF=$$([ $$mode = func ] && echo 1 || echo 0) HANDOFF_PINS=$$([ $$mode = func ] && echo 1 || echo 0) \
	  HANDOFF_SUPPLY_LAYER=M9 \
	  openroad -no_splash -threads $(NUM_CORES) -exit $(HANDOFF_SCRIPTS)/handoff_physical.tcl \
	    > $(HANDOFF)/eat_tile.$$mode.log 2>&1 || { tail -5 $(HANDOFF)/eat_tile.$$mode.log; exit 1; }; \
	  grep '^handoff_physical: wrote' $(HANDOFF)/eat_tile.$$mode.log; \
	done
	@# The model's SDC: the functional one with the clock ports undriven
	sed 's/^\(set_driving_cell .*\) \[all_inputs\]$$/\1 [all_inputs -no_clocks]/' \
	  $(PROJECT_ROOT)/constraints/eat_tile.func.sdc > $(HANDOFF)/eat_tile.model.sdc
	@grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $(HANDOFF)/eat_tile.model.sdc || \
	  { echo "Hand-off: the tile's SDC no longer drives its inputs by one set_driving_cell on all_inputs"; exit 1; }
	@for corner in slow typical fast; do \
	  HANDOFF_CORNER=$$corner HANDOFF_TILE_V=$(TILE_RESULTS)/6_final.v HANDOFF_LANE_V=$(LANE_ECO_RESULTS)/6_final.v \
	  HANDOFF_TILE_SPEF=$(TILE_RESULTS)/6_final.spef HANDOFF_LANE_SPEF=$(LANE_ECO_RESULTS)/6_final.spef \
	  HANDOFF_SDC=$(HANDOFF)/eat_tile.model.sdc HANDOFF_LIB=$(HANDOFF_TILE)/eat_tile_$$corner.lib \
	  sta -no_splash -threads $(NUM_CORES) -exit $(HANDOFF_SCRIPTS)/handoff_tile_model.tcl \
	    > $(HANDOFF)/eat_tile.model_$$corner.log 2>&1 || { tail -5 $(HANDOFF)/eat_tile.model_$$corner.log; exit 1; }; \
	  grep '^handoff_tile_model: wrote' $(HANDOFF)/eat_tile.model_$$corner.log; \
	done
	$(call handoff_plan,eat_tile,$(HANDOFF_TILE),$(HANDOFF_TILE_LEFS),$(HANDOFF_LANE)/eat_lane_slow.lib)
	@rm -rf $(HANDOFF_TILE)/work.* $(HANDOFF_TILE)/*.work

# Chip-flow read of the tile's views, in both modes
handoff-read:
	@for mode in func shift; do \
	  HANDOFF_TILE=$(HANDOFF_TILE) HANDOFF_MODE=$$mode \
	  openroad -no_splash -threads $(NUM_CORES) -exit $(HANDOFF_SCRIPTS)/handoff_read_check.tcl \
	    > $(HANDOFF)/eat_tile.read_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -E '^handoff_read_check: |^\[WARNING|^Warning|^\[ERROR|^Error|^  ' $(HANDOFF)/eat_tile.read_$$mode.log; \
	  [ $$status -eq 0 ] && tail -1 $(HANDOFF)/eat_tile.read_$$mode.log | grep -q '^handoff_read_check: PASS$$' || \
	    { echo "Hand-off read: FAIL in $$mode mode, see $(HANDOFF)/eat_tile.read_$$mode.log"; exit 1; }; \
	done
	@echo "Hand-off read: the tile's abstract, models and budgets read and link in both modes"
