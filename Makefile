# =====================================================================
# Makefile
# Build targets of the attention tile
# =====================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD     := $(CURDIR)/build

export FLOW_HOME

# ---------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------
# ORFS runs once for each level, with its work under build/flow/LEVEL.
# The platform sets DONT_USE_CELLS itself, so the list is given here on
# the command line. DFFHQx4 is on it because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LEVEL_lane   = attn_lane
LEVEL_stream = attn_stream
LEVEL_tile   = attn_tile

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL_$(1))/config.mk \
  WORK_HOME=$(BUILD)/flow/$(LEVEL_$(1)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place check-floorplan
synth:           synth-lane synth-stream synth-tile
floorplan:       floorplan-lane floorplan-stream floorplan-tile
place:           place-lane place-stream place-tile
check-floorplan: check-floorplan-lane check-floorplan-stream check-floorplan-tile

# Synthesis
.PHONY: synth-lane synth-stream synth-tile
synth-lane synth-stream synth-tile: synth-%:
	$(call orfs,$*) synth

# Floorplan, macros, taps and power grid
.PHONY: floorplan-lane floorplan-stream floorplan-tile
floorplan-lane floorplan-stream floorplan-tile: floorplan-%:
	$(call orfs,$*) floorplan

# Global placement with stitched chains and its timing report, then
# buffering and legalization
.PHONY: place-lane place-stream place-tile
place-lane place-stream place-tile: place-%:
	$(call orfs,$*) place

# Partition abstracts for the top, one timing view a session. Views of
# the floorplanned partitions serve the top's synthesis, and those of
# the placed partitions its placement. Each is made again only when its
# source is newer.
results  = $(BUILD)/flow/$(LEVEL_$(1))/results/asap7/$(LEVEL_$(1))/base
abstract = $(call orfs,$(1)) ABSTRACT_SOURCE=$(2) CORNERS=$(3) \
  RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(3) run
fresh    = [ $(call results,$(1))/$(2).odb -nt $(call results,$(1))/$(LEVEL_$(1)).lef ]

.PHONY: views-lane views-stream abstract-lane abstract-stream
views-lane views-stream: views-%: floorplan-%
	if $(call fresh,$*,2_floorplan); then \
	  $(call abstract,$*,2_floorplan,slow) && $(call abstract,$*,2_floorplan,fast); \
	fi

abstract-lane abstract-stream: abstract-%: place-%
	if $(call fresh,$*,3_place); then \
	  $(call abstract,$*,3_place,slow) && $(call abstract,$*,3_place,fast); \
	fi

synth-tile:                 views-lane views-stream
floorplan-tile place-tile:  abstract-lane abstract-stream

# ---------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------
.PHONY: check-floorplan-lane check-floorplan-stream check-floorplan-tile
check-floorplan-lane check-floorplan-stream check-floorplan-tile: check-floorplan-%:
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan run
