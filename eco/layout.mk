# =====================================================================
# layout.mk
# Physical ECO of the sliding window in the lane
# =====================================================================

# The ECO'd lane is flow variant eco of the lane, made from the frozen
# lane's final database, which is its repaired variant. ECO_LAYOUT_FROZEN
# and ECO_LAYOUT_WORK move the start and the work folder, for a trial
# on a copy of the frozen lane.
ECO_LAYOUT_FROZEN  ?= $(BUILD)/flow/attn_lane/results/asap7/attn_lane/repair
ECO_LAYOUT_WORK    ?= $(BUILD)/flow/attn_lane
ECO_LAYOUT_VIEWS   ?= $(BUILD)/flow/views_eco
# The stage's detailed route starts every signal net again along its
# guides and takes about as much processor time as the lane's own (48,700
# s in the fifth pass). In make signoff it runs beside the tile's build
# at NUM_CORES_tile threads, and the two take the machine's 15 cores.
ECO_LAYOUT_CORES   ?= 7
ECO_LAYOUT_RESULTS  = $(ECO_LAYOUT_WORK)/results/asap7/attn_lane/eco
ECO_LAYOUT_REPORTS  = $(ECO_LAYOUT_WORK)/reports/asap7/attn_lane/eco

# Margins below which the touched paths are repaired, in ps
ECO_LAYOUT_SETUP_MARGIN ?= 0
ECO_LAYOUT_HOLD_MARGIN  ?= 0

eco_layout_orfs = $(call orfs,lane) WORK_HOME=$(ECO_LAYOUT_WORK) NUM_CORES=$(ECO_LAYOUT_CORES) FLOW_VARIANT=eco

# ---------------------------------------------------------------------
# ECO stage, final report and GDS
# ---------------------------------------------------------------------
.PHONY: eco-lane
eco-lane:
	test -s $(ECO_LAYOUT_FROZEN)/6_final.odb
	mkdir -p $(ECO_LAYOUT_RESULTS) $(ECO_LAYOUT_REPORTS) \
	  $(ECO_LAYOUT_WORK)/logs/asap7/attn_lane/eco $(ECO_LAYOUT_WORK)/objects/asap7/attn_lane/eco
	$(eco_layout_orfs) ECO_LAYOUT_START=$(shell realpath -m --relative-to=$(ECO_LAYOUT_RESULTS) $(ECO_LAYOUT_FROZEN)) \
	  ECO_LAYOUT_SETUP_MARGIN=$(ECO_LAYOUT_SETUP_MARGIN) ECO_LAYOUT_HOLD_MARGIN=$(ECO_LAYOUT_HOLD_MARGIN) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_lane.tcl RUN_LOG_NAME_STEM=5_4_eco_window run
	test -s $(ECO_LAYOUT_RESULTS)/6_1_fill.odb
	$(eco_layout_orfs) do-6_report do-gds
	$(MAKE) --no-print-directory eco-touch-lane eco-views-lane

# ---------------------------------------------------------------------
# Touch count
# ---------------------------------------------------------------------
.PHONY: eco-touch-lane
eco-touch-lane:
	python3 scripts/eco_touch.py $(ECO_LAYOUT_FROZEN) $(ECO_LAYOUT_RESULTS) \
	  --out $(ECO_LAYOUT_REPORTS)/eco_touch.txt

# The count must fail on a lane whose pins moved. The first signal pin
# of a copy of the frozen lane's DEF is moved by 0.576 um along y,
# and the target passes only if the count then fails on its pins.
ECO_LAYOUT_FAULT := $(BUILD)/eco_layout/fault

.PHONY: eco-touch-fault
eco-touch-fault:
	rm -rf $(ECO_LAYOUT_FAULT)
	mkdir -p $(ECO_LAYOUT_FAULT)
	cp $(firstword $(wildcard $(ECO_LAYOUT_FROZEN)/6_final.sdc $(ECO_LAYOUT_FROZEN)/6_1_fill.sdc)) \
	  $(ECO_LAYOUT_FAULT)/6_final.sdc
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && /^    - / { name = $$2 } \
	  pins && !moved && name != "VDD" && name != "VSS" && /\+ (PLACED|FIXED) \(/ { \
	    $$0 = "        + " $$2 " ( " $$4 " " $$5 + 576 " ) " $$7 " ;"; \
	    moved = 1; print "eco-touch-fault: pin " name " moved to " $$4 " " $$5 > "/dev/stderr" } \
	  { print }' $(ECO_LAYOUT_FROZEN)/6_final.def > $(ECO_LAYOUT_FAULT)/6_final.def
	if python3 scripts/eco_touch.py $(ECO_LAYOUT_FROZEN) $(ECO_LAYOUT_FAULT) \
	     --out $(ECO_LAYOUT_FAULT)/eco_touch.txt; then \
	  echo "eco-touch-fault: the count passed a lane with a moved pin"; exit 1; \
	fi
	grep -q "^FAIL pins" $(ECO_LAYOUT_FAULT)/eco_touch.txt
	echo "eco-touch-fault: the count failed on the moved pin, as it must"

# ---------------------------------------------------------------------
# Views of the ECO'd lane for the tile
# ---------------------------------------------------------------------
eco_layout_view = $(eco_layout_orfs) ABSTRACT_SOURCE=6_final CORNERS=$(1) VIEWS_DIR=$(ECO_LAYOUT_VIEWS) \
  RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) run

.PHONY: eco-views-lane
eco-views-lane:
	$(call eco_layout_view,slow) && $(call eco_layout_view,fast) && $(call eco_layout_view,typical)

# ---------------------------------------------------------------------
# Tile with the ECO'd lanes
# ---------------------------------------------------------------------
# The top keeps the frozen tile's own layout. Variant eco of the tile is
# a copy of its final results, with the GDS merged again from the ECO'd
# lane and the frozen stream.
ECO_LAYOUT_TILE       ?= $(BUILD)/flow/attn_tile/results/asap7/attn_tile/repair
ECO_LAYOUT_STREAM     ?= $(BUILD)/flow/attn_stream/results/asap7/attn_stream/repair
ECO_LAYOUT_TILE_WORK   = $(BUILD)/flow/attn_tile
ECO_LAYOUT_TILE_ECO    = $(ECO_LAYOUT_TILE_WORK)/results/asap7/attn_tile/eco

.PHONY: eco-tile
eco-tile:
	test -s $(ECO_LAYOUT_TILE)/6_final.def
	test -s $(ECO_LAYOUT_RESULTS)/6_final.gds
	test -s $(ECO_LAYOUT_VIEWS)/attn_lane.lef
	for folder in results logs reports objects; do \
	  mkdir -p $(ECO_LAYOUT_TILE_WORK)/$$folder/asap7/attn_tile/eco; \
	done
	cp $(ECO_LAYOUT_TILE)/6_final.odb $(ECO_LAYOUT_TILE)/6_final.def $(ECO_LAYOUT_TILE)/6_final.v \
	  $(ECO_LAYOUT_TILE_ECO)/
	cp $(firstword $(wildcard $(ECO_LAYOUT_TILE)/6_final.sdc $(ECO_LAYOUT_TILE)/6_1_fill.sdc)) \
	  $(ECO_LAYOUT_TILE_ECO)/6_final.sdc
	$(call orfs,tile) FLOW_VARIANT=eco NUM_CORES=$(ECO_LAYOUT_CORES) \
	  TILE_VIEWS_DIR=$(BUILD)/flow/views TILE_LANE_VIEWS_DIR=$(ECO_LAYOUT_VIEWS) \
	  ADDITIONAL_GDS='$(ECO_LAYOUT_RESULTS)/6_final.gds $(ECO_LAYOUT_STREAM)/6_final.gds' do-gds
