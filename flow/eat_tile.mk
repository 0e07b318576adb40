# Tile top flow

PROJECT_ROOT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TILE_ORFS      ?= /opt/orfs/flow
TILE_WORK       = $(PROJECT_ROOT)/build/eat_tile
TILE_CONFIG     = $(PROJECT_ROOT)/flow/eat_tile/config.mk
TILE_RESULTS    = $(TILE_WORK)/results/asap7/eat_tile/base
TILE_REPORTS    = $(TILE_WORK)/reports/asap7/eat_tile/base

# The platform sets DONT_USE_CELLS itself, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
TILE_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_TRACKS     = $(PROJECT_ROOT)/flow/scripts/tile_tracks.tcl

TILE_MAKE = $(MAKE) --no-print-directory -C $(TILE_ORFS) \
	DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) PROJECT_ROOT=$(PROJECT_ROOT) \
	NUM_CORES=4 DONT_USE_CELLS="$(TILE_DONT_USE)" MAKE_TRACKS=$(TILE_TRACKS)

.PHONY: tile-synth tile-floorplan tile-place tile-grt tile-images tile-bumps check-floorplan-tile

tile-synth:
	$(TILE_MAKE) synth

tile-floorplan: tile-synth
	$(TILE_MAKE) floorplan

tile-place: tile-floorplan
	$(TILE_MAKE) place

tile-grt: tile-place
	$(TILE_MAKE) grt

# Congestion map and layout pictures of the global route
tile-images: tile-grt
	mkdir -p $(PROJECT_ROOT)/runs/tile
	cd $(PROJECT_ROOT) && QT_QPA_PLATFORM=offscreen TILE_RESULTS=$(TILE_RESULTS) \
		TILE_PICTURES=$(PROJECT_ROOT)/runs/tile \
		openroad -gui -no_splash -exit flow/scripts/tile_images.tcl

# Bump sources for the sign-off IR analysis, from the built grid
tile-bumps: tile-floorplan
	cd $(PROJECT_ROOT) && TILE_RESULTS=$(TILE_RESULTS) TILE_BUMP_FILE=$(PROJECT_ROOT)/signoff/eat_tile.power.toml \
		openroad -no_splash -exit flow/scripts/tile_bumps.tcl

check-floorplan-tile: tile-place
	cd $(PROJECT_ROOT) && python3 scripts/check_floorplan.py tile
