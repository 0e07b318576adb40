# Sprat-EAT build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
# The flows repeat exactly only at a fixed thread count; the recorded runs
# used eight.
NUM_CORES ?= 8

.PHONY: help test ci cases tables model-test units bench function lane-function \
	tile-function early lane-early tile-early lock signoff ci-flow ci-tile-checks ci-lane-checks

help:
	@echo "make test        the checks that CI runs"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make function    lock, design, bench and mutants at both levels"
	@echo "make lane-place  the lane through detailed placement"
	@echo "make lane-eco    the slew ECO on the routed lane"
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
# The flow and each level's function checks run side by side within seven
# threads, each stream with its own log in build/ci. A stream that fails does
# not stop the others, and the target fails at the end. The flow is the
# longest stream, so the function checks run at a lower priority. The top is
# placed on views of the lane's global placement, the database that CI
# checks, so the lane is not placed a second time for them.
CI_FLOW_CORES ?= 3
CI_CHECK_CORES ?= 2
CI_LOGS = $(PROJECT_ROOT)/build/ci

test:
	@mkdir -p $(CI_LOGS)
	@echo "make test: ci-flow, ci-tile-checks and ci-lane-checks started, logs in build/ci"
	@stream() { \
	  target=$${@: -1}; \
	  "$$@" >$(CI_LOGS)/$$target.log 2>&1; \
	  echo $$? >$(CI_LOGS)/$$target.status; \
	  echo "make test: $$target finished at $$(date +%T), status $$(cat $(CI_LOGS)/$$target.status)"; \
	}; \
	stream $(MAKE) --no-print-directory ci-flow & \
	stream nice -n 10 $(MAKE) --no-print-directory ci-tile-checks & \
	stream nice -n 10 $(MAKE) --no-print-directory ci-lane-checks & \
	wait; \
	failed=""; \
	for target in ci-flow ci-tile-checks ci-lane-checks; do \
	  echo "== make $$target"; cat $(CI_LOGS)/$$target.log; \
	  test "$$(cat $(CI_LOGS)/$$target.status)" = 0 || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make test: failed:$$failed"; exit 1; fi
	@echo "make test: all steps passed"

# Lane through global placement with its checks, then the top on its views
ci-flow:
	$(MAKE) --no-print-directory lane-ci NUM_CORES=$(CI_FLOW_CORES)
	@{ $(MAKE) --no-print-directory check-floorplan-lane NUM_CORES=1 && \
	   $(MAKE) --no-print-directory lane-early SIGNOFF_CORES=1; } >$(CI_LOGS)/lane-placed.log 2>&1 & \
	lane=$$!; \
	$(MAKE) --no-print-directory tile-ci NUM_CORES=$(CI_FLOW_CORES) SIGNOFF_CORES=$(CI_FLOW_CORES) \
	  TILE_LANE_PLACED=$(PROJECT_ROOT)/build/eat_lane/db/3_3_place_gp.odb; \
	tile=$$?; wait $$lane; lane=$$?; \
	echo "== lane floorplan check and early sign-off"; cat $(CI_LOGS)/lane-placed.log; \
	test $$tile -eq 0 && test $$lane -eq 0

ci-tile-checks: model-test
	UNITS_JOBS=$(CI_CHECK_CORES) $(MAKE) --no-print-directory units
	$(MAKE) --no-print-directory tile-function SIGNOFF_CORES=$(CI_CHECK_CORES)

ci-lane-checks:
	$(MAKE) --no-print-directory lane-function SIGNOFF_CORES=$(CI_CHECK_CORES)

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
	$(MAKE) --no-print-directory lane-eco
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
