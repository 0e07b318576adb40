# Hand-off views of both levels
# make handoff gathers what chip integration reads, from the routed databases
# that the flow has built, into build/handoff/eat_lane and build/handoff/eat_tile:
# GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlist,
# SPEF, SDC of each mode with its reference pins resolved, and the pin list,
# with a manifest of checksums and the commit. Like the own checks, it reads
# what the flow has built and never starts the flow, so a level that has not
# been routed makes it fail. doc/integration.rst describes the files.

HANDOFF = $(PROJECT_ROOT)/build/handoff
HANDOFF_LANE = $(HANDOFF)/eat_lane
HANDOFF_TILE = $(HANDOFF)/eat_tile
HANDOFF_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
HANDOFF_LANE_VIEWS ?= $(PROJECT_ROOT)/build/eat_lane/views
HANDOFF_LANE_FILES = $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v \
  $(LANE_RESULTS)/6_final.spef $(HANDOFF_LANE_VIEWS)/eat_lane.lef \
  $(foreach corner,slow typical fast,$(HANDOFF_LANE_VIEWS)/eat_lane_$(corner).lib)
HANDOFF_TILE_FILES = $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.v \
  $(TILE_RESULTS)/6_final.spef

.PHONY: handoff handoff-lane handoff-tile

handoff: handoff-lane handoff-tile
	@cd $(HANDOFF) && { \
	  echo "# Sprat-EAT hand-off, written by flow/handoff.mk"; \
	  echo "# commit $$(git -C $(PROJECT_ROOT) rev-parse HEAD)$$(git -C $(PROJECT_ROOT) diff --quiet HEAD || echo ' with uncommitted changes')"; \
	  echo "# lane from $(LANE_RESULTS)/6_final.odb"; \
	  echo "# tile from $(TILE_RESULTS)/6_final.odb"; \
	  find eat_lane eat_tile -maxdepth 1 -type f | sort | xargs sha256sum; \
	} > MANIFEST
	@echo "Hand-off: $(HANDOFF), $$(grep -vc '^#' $(HANDOFF)/MANIFEST) files"

handoff-lane:
	@for file in $(HANDOFF_LANE_FILES); do \
	  test -s $$file || { echo "Hand-off: missing $$file (route the lane and write its views first)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_LANE) && mkdir -p $(HANDOFF_LANE)
	cp $(LANE_RESULTS)/6_final.gds $(HANDOFF_LANE)/eat_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(HANDOFF_LANE)/eat_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF_LANE)/eat_lane.spef
	cp $(HANDOFF_LANE_VIEWS)/eat_lane.lef $(HANDOFF_LANE_VIEWS)/eat_lane_slow.lib \
	  $(HANDOFF_LANE_VIEWS)/eat_lane_typical.lib $(HANDOFF_LANE_VIEWS)/eat_lane_fast.lib $(HANDOFF_LANE)/
	@for mode in func shift; do \
	  HANDOFF_LEVEL=eat_lane HANDOFF_DB=$(LANE_RESULTS)/6_final.odb HANDOFF_SPEF=$(LANE_RESULTS)/6_final.spef \
	  HANDOFF_MODE=$$mode HANDOFF_SDC_IN=$(PROJECT_ROOT)/constraints/eat_lane.$$mode.sdc \
	  HANDOFF_OUT=$(HANDOFF_LANE) HANDOFF_PINS=$$([ $$mode = func ] && echo 1 || echo 0) \
	  openroad -no_splash -threads $(NUM_CORES) -exit $(HANDOFF_SCRIPTS)/handoff_physical.tcl \
	    > $(HANDOFF)/eat_lane.$$mode.log 2>&1 || { tail -5 $(HANDOFF)/eat_lane.$$mode.log; exit 1; }; \
	  grep '^handoff_physical: wrote' $(HANDOFF)/eat_lane.$$mode.log; \
	done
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
	  HANDOFF_CORNER=$$corner HANDOFF_TILE_V=$(TILE_RESULTS)/6_final.v HANDOFF_LANE_V=$(LANE_RESULTS)/6_final.v \
	  HANDOFF_TILE_SPEF=$(TILE_RESULTS)/6_final.spef HANDOFF_LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
	  HANDOFF_SDC=$(HANDOFF)/eat_tile.model.sdc HANDOFF_LIB=$(HANDOFF_TILE)/eat_tile_$$corner.lib \
	  sta -no_splash -threads $(NUM_CORES) -exit $(HANDOFF_SCRIPTS)/handoff_tile_model.tcl \
	    > $(HANDOFF)/eat_tile.model_$$corner.log 2>&1 || { tail -5 $(HANDOFF)/eat_tile.model_$$corner.log; exit 1; }; \
	  grep '^handoff_tile_model: wrote' $(HANDOFF)/eat_tile.model_$$corner.log; \
	done
	@rm -rf $(HANDOFF_TILE)/work.* $(HANDOFF_TILE)/*.work
