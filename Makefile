# Sprat-EAT build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# The flows repeat exactly only at a fixed thread count; the recorded runs
# used eight.
NUM_CORES ?= 8

.PHONY: help test ci cases tables model-test units bench function lane-function \
	tile-function early lane-early tile-early lock signoff

help:
	@echo "make test        the checks that CI runs"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make function    lock, design, bench and mutants at both levels"
	@echo "make lane-place  the lane through detailed placement"
	@echo "make tile-grt    the top through global route"
	@echo "make signoff     every level from a clean checkout through sign-off"
	@echo "make handoff     the hand-off views of both routed levels (doc/integration.rst);"
	@echo "                 name the run that built them with HANDOFF_RUN=RUN"
	@echo "make handoff-read  read the tile's hand-off views as a chip flow would"

include $(wildcard flow/*.mk)

# Reference model
tables:
	$(PYTHON) model/gen_tables.py

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

units:
	bash tests/units/run_units.sh

# Function checks of the sign-off command
lock:
	$(SIGNOFF) lock

tile-function:
	$(SIGNOFF) run signoff/eat_tile.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/ci/tile-function

lane-function:
	$(SIGNOFF) run signoff/eat_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/ci/lane-function

function: tile-function lane-function

# Constraints and taps before routing
lane-early: lane-ci
	$(SIGNOFF) run signoff/eat_lane.toml -j $(SIGNOFF_CORES) --early build/eat_lane/db/3_3_place_gp.odb --out build/ci/lane-early

tile-early: $(TILE_DB)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/eat_tile.toml -j $(SIGNOFF_CORES) --early $< --out build/eat_tile/early \
	  -D lane_lef=$(TILE_LANE_LEF) -D lane_slow_lib=$(TILE_LANE_SLOW) \
	  -D lane_typical_lib=$(TILE_LANE_TYPICAL) -D lane_fast_lib=$(TILE_LANE_FAST)

early: lane-early tile-early

# Everything that CI runs
test: model-test units function lane-ci check-floorplan-lane early
	@echo "make test: all steps passed"

ci: test

# Every level from the checkout through sign-off and the own checks
# A sign-off run or check that fails does not stop the ones after it, and the
# target fails at the end unless both levels say SIGNOFF PASS. The top is built
# on the routed lane's views, while the lane's sign-off runs beside it (four
# threads beside the flow's eight); the top's sign-off then has the machine.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the
# main figures; commit the file afterwards.
SIGNOFF_LOGS = $(PROJECT_ROOT)/build/signoff_logs
SIGNOFF_TILE_CORES ?= 12
SIGNOFF_FLAGS ?=
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory lane-final
	$(MAKE) --no-print-directory lane-views
	@{ $(SIGNOFF) run signoff/eat_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) >$(SIGNOFF_LOGS)/eat_lane.log 2>&1 & } ; \
	lane=$$!; \
	$(MAKE) --no-print-directory tile-final TILE_LANE_VIEWS=$(PROJECT_ROOT)/build/eat_lane/views; \
	tile=$$?; wait $$lane; cat $(SIGNOFF_LOGS)/eat_lane.log; \
	if [ $$tile -ne 0 ]; then echo "make signoff: the top's flow failed"; exit 1; fi
	-$(SIGNOFF) run signoff/eat_tile.toml -j $(SIGNOFF_TILE_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/eat_tile.log
	-$(MAKE) --no-print-directory own-checks 2>&1 | tee $(SIGNOFF_LOGS)/own_checks.log
	@failed=""; \
	for level in eat_lane eat_tile; do \
	  tail -1 $(SIGNOFF_LOGS)/$$level.log | grep -q "^SIGNOFF PASS" || failed="$$failed $$level"; \
	done; \
	tail -1 $(SIGNOFF_LOGS)/own_checks.log | grep -q "^own checks: all passed" || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off:$$failed"; exit 1; fi; \
	echo "make signoff: both levels signed off and every own check passed"
