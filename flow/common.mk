# Shared flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_ROOT

# OpenROAD-flow-scripts is found through $FLOW_HOME, its flow folder.
ORFS_FLOW ?= $(FLOW_HOME)
NUM_CORES ?= 4

# The platform's list plus DFFHQx4, which has no scan twin. It goes on the
# command line because the platform overwrites DONT_USE_CELLS, and so does
# the tracks script.
ASAP7_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run ORFS targets for one level: $(call orfs,LEVEL,TARGETS,EXTRA VARIABLES)
orfs = $(if $(ORFS_FLOW),,$(error FLOW_HOME is not set: it names the flow folder of OpenROAD-flow-scripts)) \
  $(MAKE) --no-print-directory -C $(ORFS_FLOW) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(PROJECT_ROOT)/build/$(1) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(ASAP7_DONT_USE)' \
  MAKE_TRACKS=$(PROJECT_ROOT)/flow/scripts/common_tracks.tcl \
  $(3) $(2)

# Stage stamps by content
# $(call content_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the
# files' contents or the settings text change, so a stage that depends on it
# reruns on a real change and never on a new date alone. Each make writes its
# own temporary file, because CI runs several makes on one build folder.
define content_stamp
$(1): FORCE_STAMP
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; \
	(cd $(PROJECT_ROOT) && sha256sum $$(patsubst $(PROJECT_ROOT)/%,%,$(2)) && echo '$(3)') > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "Stamp $$(@F): inputs changed"; fi
endef

.PHONY: FORCE_STAMP
FORCE_STAMP:
