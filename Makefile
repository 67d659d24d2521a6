# =====================================================================
# Makefile
# Build targets of the attention tile
# =====================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6

# Threads of each level's runs. The partitions are built side by side
# on the machine's 15 cores, the stream, whose detailed route is the
# longest, with the most; the tile is built alone. The split follows the
# detailed routes' processor time in the third and fourth passes (stream
# 97,000 s, lane 50,000 s), so that both partitions end at about the same
# time. A run repeats exactly only at the same thread count, so the
# counts are fixed here.
NUM_CORES_lane   ?= 4
NUM_CORES_stream ?= 11
NUM_CORES_tile   ?= 8
BUILD     := $(CURDIR)/build

export FLOW_HOME

# ---------------------------------------------------------------------
# Physical flow
# ---------------------------------------------------------------------
# ORFS runs once for each level, with its work under build/flow/LEVEL.
# The platform sets DONT_USE_CELLS itself, so the list is given here on
# the command line. DFFHQx4 is on it because it has no scan twin. Its
# own Makefile runs one stage at a time (-j1), whatever the jobs of this
# one.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LEVEL_lane   = attn_lane
LEVEL_stream = attn_stream
LEVEL_tile   = attn_tile

orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL_$(1))/config.mk \
  WORK_HOME=$(BUILD)/flow/$(LEVEL_$(1)) \
  NUM_CORES=$(NUM_CORES_$(1)) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place cts grt route finish check-floorplan
synth:           synth-lane synth-stream synth-tile
floorplan:       floorplan-lane floorplan-stream floorplan-tile
place:           place-lane place-stream place-tile
cts:             cts-lane cts-stream cts-tile
grt:             grt-lane grt-stream grt-tile
route:           route-lane route-stream route-tile
finish:          finish-lane finish-stream finish-tile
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

# Clock tree with its timing repair
.PHONY: cts-lane cts-stream cts-tile
cts-lane cts-stream cts-tile: cts-%:
	$(call orfs,$*) cts

# Global route, judged before the detailed route is started
.PHONY: grt-lane grt-stream grt-tile
grt-lane grt-stream grt-tile: grt-%:
	$(call orfs,$*) grt

# Detailed route, antenna repair and fill
.PHONY: route-lane route-stream route-tile
route-lane route-stream route-tile: route-%:
	$(call orfs,$*) route

# Final database, netlist and GDS
.PHONY: finish-lane finish-stream finish-tile
finish-lane finish-stream finish-tile: finish-%:
	$(call orfs,$*) finish

# Repair of each routed level on the parasitics that the sign-off command
# extracts from it, as flow variant repair: threshold-voltage swaps, so
# that every cell keeps its place and every net its wires, then, where a
# level sets PORT_BUFFER_DISTANCE, its far input buffers moved to their
# pins with only their own nets routed again (flow/eco_ports.tcl). The repaired
# database, its final report and its GDS are the level's final results.
# The stage is redone when the routed database, the scripts or the
# level's PORT_BUFFER and ECO_ settings change in content.
variant = $(BUILD)/flow/$(LEVEL_$(1))/results/asap7/$(LEVEL_$(1))/$(2)

.PHONY: repair-lane repair-stream repair-tile
repair-lane repair-stream repair-tile: repair-%: finish-%
	key=$$({ cat $(call variant,$*,base)/6_final.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_ports.tcl flow/flavours.tcl; \
	  grep -h -E '^export (PORT_BUFFER|ECO_)' flow/$(LEVEL_$*)/config.mk || true; } | sha1sum | cut -c1-40); \
	if [ -f $(call variant,$*,repair)/6_final.gds ] && \
	   [ "$$(cat $(call variant,$*,repair)/source.sha1 2>/dev/null)" = "$$key" ]; then \
	  echo "repair-$*: up to date"; exit 0; \
	fi; \
	signoff run signoff/$(LEVEL_$*).toml --only parasitics -D results=$(call variant,$*,base) \
	  --out $(BUILD)/flow/$(LEVEL_$*)/repair_signoff && \
	for folder in results logs reports objects; do \
	  mkdir -p $(BUILD)/flow/$(LEVEL_$*)/$$folder/asap7/$(LEVEL_$*)/repair; \
	done && \
	$(call orfs,$*) FLOW_VARIANT=repair ECO_SOURCE_VARIANT=base \
	  ECO_SIGNOFF_DIR=$(BUILD)/flow/$(LEVEL_$*)/repair_signoff \
	  ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=10 RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run && \
	$(call orfs,$*) FLOW_VARIANT=repair ECO_SOURCE_VARIANT=base \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply run && \
	$(call orfs,$*) FLOW_VARIANT=repair ECO_SOURCE_VARIANT=base \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_ports.tcl RUN_LOG_NAME_STEM=5_6_eco_ports run && \
	cp $(call variant,$*,repair)/6_1_fill.sdc $(call variant,$*,repair)/6_final.sdc && \
	$(call orfs,$*) FLOW_VARIANT=repair do-6_report do-gds && \
	echo $$key > $(call variant,$*,repair)/source.sha1

# Partition abstracts for the top, from the final partition with
# extracted parasitics, one timing view a session
VIEWS    := $(BUILD)/flow/views
abstract  = $(call orfs,$(1)) FLOW_VARIANT=repair ABSTRACT_SOURCE=6_final CORNERS=$(2) VIEWS_DIR=$(VIEWS) \
  RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(2) run

.PHONY: abstract-lane abstract-stream
abstract-lane abstract-stream: abstract-%: repair-%
	$(call abstract,$*,slow) && $(call abstract,$*,fast) && $(call abstract,$*,typical)

synth-tile: abstract-lane abstract-stream

# Views of the partitions' floorplans, kept apart from the routed ones,
# let the top be synthesized before the partitions are routed. CI checks
# the top's constraints on that netlist.
EARLY_VIEWS := $(BUILD)/flow/views_early
early_view   = $(call orfs,$(1)) ABSTRACT_SOURCE=2_floorplan CORNERS=$(2) VIEWS_DIR=$(EARLY_VIEWS) \
  RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=early_view_$(2) run

.PHONY: early-views-lane early-views-stream synth-tile-early
early-views-lane early-views-stream: early-views-%: floorplan-%
	$(call early_view,$*,slow) && $(call early_view,$*,fast) && $(call early_view,$*,typical)

synth-tile-early: early-views-lane early-views-stream
	$(call orfs,tile) TILE_VIEWS_DIR=$(EARLY_VIEWS) synth

# Views of the partitions after their trees, with their clock insertion
# delay, on which the top's tree and timing can be tried before the
# partitions are routed
TREE_VIEWS := $(BUILD)/flow/views_cts
tree_view   = $(call orfs,$(1)) ABSTRACT_SOURCE=4_cts CORNERS=$(2) VIEWS_DIR=$(TREE_VIEWS) \
  RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=tree_view_$(2) run

.PHONY: tree-views-lane tree-views-stream
tree-views-lane tree-views-stream: tree-views-%: cts-%
	$(call tree_view,$*,slow) && $(call tree_view,$*,fast) && $(call tree_view,$*,typical)

# Supply feed points of the tile's bumps, from its power grid, for the
# [power] table of the tile's sign-off configuration
.PHONY: bumps-tile
bumps-tile: floorplan-tile
	$(call orfs,tile) BUMPS_FILE=$(BUILD)/flow/attn_tile/bumps.toml \
	  RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps run

# ---------------------------------------------------------------------
# Floorplan check
# ---------------------------------------------------------------------
.PHONY: check-floorplan-lane check-floorplan-stream check-floorplan-tile
check-floorplan-lane check-floorplan-stream check-floorplan-tile: check-floorplan-%:
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan run

# ---------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------
# Every level to GDS, the partitions' views, then the sign-off command
# at every level (partitions first, since the tile's levels check reads
# their verdicts) and the project's own checks. Each step's verdict goes
# to build/signoff/summary.txt, which scripts/signoff_summary.py writes.
SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_JOBS  ?= 4
SIGNOFF_JOBS_TILE ?= 7
SIGNOFF_FLAGS ?= --record
own_check      = { $(2) > $(SIGNOFF_OUT)/own/$(1).log 2>&1; echo $$? > $(SIGNOFF_OUT)/own/$(1).status; }
signoff_level  = { signoff run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS) \
  > $(SIGNOFF_OUT)/$(1).txt 2>&1; echo $$? > $(SIGNOFF_OUT)/$(1).status; }

# Each configuration's sign-off run starts once the levels that it reads
# are built, and the tiles' runs once the partitions' verdicts, which
# their levels checks read, are in: the partitions are built side by
# side, the frozen tile beside the ECO'd lane and the partitions' runs,
# and the tile with four ECO'd lanes last. A run records its figures in
# runs/signoff.csv as it ends.
SIGNOFF_LEVELS := attn_lane attn_stream attn_lane_eco attn_tile attn_tile_eco

.PHONY: signoff signoff-levels signoff-own $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
signoff:
	$(MAKE) --no-print-directory -j6 signoff-levels
	$(MAKE) --no-print-directory signoff-own
	python3 scripts/signoff_summary.py $(SIGNOFF_OUT)

signoff-levels: $(addprefix signoff-run-,$(SIGNOFF_LEVELS))

signoff-run-attn_lane: abstract-lane
	mkdir -p $(SIGNOFF_OUT)
	$(call signoff_level,attn_lane,$(SIGNOFF_JOBS))
signoff-run-attn_stream: abstract-stream
	mkdir -p $(SIGNOFF_OUT)
	$(call signoff_level,attn_stream,$(SIGNOFF_JOBS))
signoff-run-attn_lane_eco: eco-lane eco-synth-lane
	mkdir -p $(SIGNOFF_OUT)
	$(call signoff_level,attn_lane_eco,$(SIGNOFF_JOBS))
signoff-run-attn_tile: repair-tile signoff-run-attn_lane signoff-run-attn_stream
	$(call signoff_level,attn_tile,$(SIGNOFF_JOBS_TILE))
signoff-run-attn_tile_eco: eco-tile signoff-run-attn_lane_eco signoff-run-attn_stream
	$(call signoff_level,attn_tile_eco,$(SIGNOFF_JOBS_TILE))

# The tile reads the partitions' views, and the ECO'd levels the frozen
# ones' final databases.
finish-tile: abstract-lane abstract-stream
eco-lane: repair-lane
eco-tile: repair-tile eco-lane

signoff-own:
	mkdir -p $(SIGNOFF_OUT)/own
	$(call own_check,xcheck,scripts/xcheck.sh final)
	$(call own_check,scan_flush,scripts/scan_flush.sh tile final)
	$(call own_check,targets_lane,scripts/check_targets.py lane --stage final)
	$(call own_check,targets_stream,scripts/check_targets.py stream --stage final)
	$(call own_check,targets_tile,scripts/check_targets.py tile --stage final)
	$(call own_check,flat_timing,scripts/flat_timing.sh)
	$(call own_check,flat_timing_eco,env FLAT_TILE_DIR=$(SIGNOFF_OUT)/attn_tile_eco \
	  FLAT_LANE_DIR=$(SIGNOFF_OUT)/attn_lane_eco FLAT_OUT=$(BUILD)/flat_eco scripts/flat_timing.sh)
	$(call own_check,clock_report,scripts/clock_report.sh $(SIGNOFF_OUT)/own/clock_report.txt)

# ---------------------------------------------------------------------
# Sliding-window ECO and hand-off
# ---------------------------------------------------------------------
include eco/source.mk flow/handoff.mk
-include eco/layout.mk
