# Own target checks

.PHONY: xcheck scan-lane scan-tile slvt-share ir-split check-channels flat-timing check-floorplan-final own-checks

# Latest stage of a level that has passed scan stitching, in flow order
# (the routed ECO first), whatever the files' dates. These targets read what the flow
# has built and never start it, so a level that has not been built makes its
# check fail.
checks_database = $(or $(firstword $(wildcard \
  $(PROJECT_ROOT)/build/$(1)/results/asap7/$(1)/eco/6_final.odb \
  $(foreach stage,6_final 5_route 4_cts,$(PROJECT_ROOT)/build/$(1)/results/asap7/$(1)/base/$(stage).odb) \
  $(PROJECT_ROOT)/build/$(1)/db/3_place.odb $(PROJECT_ROOT)/build/$(1)/db/3_3_place_gp.odb)), \
  $(PROJECT_ROOT)/build/$(1)/db/3_place.odb)

xcheck:
	bash $(PROJECT_ROOT)/tests/xcheck/run.sh

scan-lane:
	bash $(PROJECT_ROOT)/tests/scan/run.sh lane

scan-tile:
	bash $(PROJECT_ROOT)/tests/scan/run.sh tile

slvt-share:
	openroad -python -exit $(PROJECT_ROOT)/scripts/slvt_share.py \
	  $(call checks_database,eat_tile) $(call checks_database,eat_lane)

ir-split:
	cd $(PROJECT_ROOT) && $(PYTHON) scripts/ir_split.py

check-channels:
	openroad -python -exit $(PROJECT_ROOT)/scripts/check_channels.py $(call checks_database,eat_tile)

# Flat timing of both levels from their sign-off runs, each mode at both corners
FLAT_RUNS ?= func-slow func-fast shift-slow shift-fast
flat-timing:
	@failed=""; for run in $(FLAT_RUNS); do \
	  echo "Flat timing: $$run"; \
	  FLAT_LANE=$(PROJECT_ROOT)/build/signoff/eat_lane FLAT_TOP=$(PROJECT_ROOT)/build/signoff/eat_tile \
	  FLAT_MODE=$${run%-*} FLAT_CORNER=$${run#*-} FLAT_REPORT=$(PROJECT_ROOT)/build/flat_timing/$$run.rpt \
	  sta -no_splash -threads $(NUM_CORES) -exit $(PROJECT_ROOT)/scripts/flat_timing.tcl || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi; \
	echo "flat timing: all runs passed"

# Utilization, aspect, pins and chains of both final databases
# Both levels are checked even when the first fails.
check-floorplan-final:
	@failed=0; \
	openroad -python -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/scripts/check_floorplan.py eat_lane \
	  $(PROJECT_ROOT)/build/eat_lane/results/asap7/eat_lane/eco/6_final.odb $(LANE_CONFIG) || failed=1; \
	openroad -python -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/scripts/check_floorplan_tile.py \
	  $(PROJECT_ROOT)/build/eat_tile/results/asap7/eat_tile/base/6_final.odb $(TILE_CONFIG) || failed=1; \
	exit $$failed

# Run all of them and fail at the end if any failed
OWN_CHECKS = xcheck scan-lane scan-tile slvt-share ir-split check-channels flat-timing check-floorplan-final

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== make $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"
