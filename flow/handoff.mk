# =====================================================================
# handoff.mk
# Hand-off views of every level
# =====================================================================

HANDOFF_OUT       := $(BUILD)/handoff
HANDOFF_WORK      := $(HANDOFF_OUT)/work
HANDOFF_VIEWS     := $(BUILD)/flow/views
HANDOFF_VIEWS_ECO := $(BUILD)/flow/views_eco

handoff_results = $(BUILD)/flow/$(1)/results/asap7/$(1)/$(2)
handoff_logs    = $(BUILD)/flow/$(1)/logs/asap7/$(1)/$(2)

# ---------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------
# A frozen level is handed off in the flow variant that its sign-off run
# timed. The ECO'd lane is the lane's variant eco with its views in
# views_eco. The ECO'd tile is the frozen top with four ECO'd lanes, so
# it shares the top's database, netlist and parasitics, and its GDS and
# timing views are made here.
HANDOFF_MODULE_attn_lane     := attn_lane
HANDOFF_MODULE_attn_stream   := attn_stream
HANDOFF_MODULE_attn_tile     := attn_tile
HANDOFF_MODULE_attn_lane_eco := attn_lane
HANDOFF_MODULE_attn_tile_eco := attn_tile

HANDOFF_SIGNOFF_attn_lane     ?= $(BUILD)/signoff/attn_lane
HANDOFF_SIGNOFF_attn_stream   ?= $(BUILD)/signoff/attn_stream
HANDOFF_SIGNOFF_attn_tile     ?= $(BUILD)/signoff/attn_tile
HANDOFF_SIGNOFF_attn_lane_eco ?= $(BUILD)/signoff/attn_lane_eco
HANDOFF_SIGNOFF_attn_tile_eco ?= $(HANDOFF_SIGNOFF_attn_tile)

handoff_signed = $(shell grep -o '"build/flow/$(1)/results/asap7/$(1)/[^/]*/6_final.odb"' \
  $(HANDOFF_SIGNOFF_$(1))/report.json 2>/dev/null | head -1 | cut -d/ -f7)

HANDOFF_VARIANT_attn_lane     ?= $(call handoff_signed,attn_lane)
HANDOFF_VARIANT_attn_stream   ?= $(call handoff_signed,attn_stream)
HANDOFF_VARIANT_attn_tile     ?= $(call handoff_signed,attn_tile)
HANDOFF_VARIANT_attn_lane_eco ?= eco
HANDOFF_VARIANT_attn_tile_eco ?= $(HANDOFF_VARIANT_attn_tile)

handoff_module  = $(HANDOFF_MODULE_$(1))
handoff_variant = $(HANDOFF_VARIANT_$(1))
handoff_level   = scripts/handoff_level.py --level $(1) --module $(call handoff_module,$(1)) \
  --variant $(call handoff_variant,$(1)) \
  --results $(call handoff_results,$(call handoff_module,$(1)),$(call handoff_variant,$(1))) \
  --logs $(call handoff_logs,$(call handoff_module,$(1)),$(call handoff_variant,$(1))) \
  --signoff $(HANDOFF_SIGNOFF_$(1)) --out $(HANDOFF_OUT)/$(1)

handoff_check_variant = @[ -n "$(call handoff_variant,$(1))" ] || { \
  echo "handoff $(1): $(HANDOFF_SIGNOFF_$(1))/report.json is missing or names no final database of" \
       "$(call handoff_module,$(1)); set HANDOFF_VARIANT_$(1)" >&2; exit 1; }

handoff_check_files = @for file in $(2); do \
  [ -s $$file ] || { echo "handoff $(1): missing $$file" >&2; exit 1; }; \
done

.PHONY: handoff handoff-frozen handoff-eco
handoff:        handoff-frozen handoff-eco
handoff-frozen: handoff-attn_lane handoff-attn_stream handoff-attn_tile
handoff-eco:    handoff-attn_lane_eco handoff-attn_tile_eco

# ---------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------
# LEF and Liberty from the abstract targets, and the port budgets of the
# partition's sign-off configuration. The ECO keeps the lane's budgets.
HANDOFF_PARTITIONS := attn_lane attn_stream attn_lane_eco

HANDOFF_VIEWS_attn_lane     := $(HANDOFF_VIEWS)
HANDOFF_VIEWS_attn_stream   := $(HANDOFF_VIEWS)
HANDOFF_VIEWS_attn_lane_eco := $(HANDOFF_VIEWS_ECO)

.PHONY: $(addprefix handoff-,$(HANDOFF_PARTITIONS))
$(addprefix handoff-,$(HANDOFF_PARTITIONS)): handoff-%:
	$(call handoff_check_variant,$*)
	mkdir -p $(HANDOFF_WORK)/$*
	for mode in func shift; do \
	  scripts/handoff_budgets.py signoff/$(call handoff_module,$*).toml $$mode \
	    $(HANDOFF_WORK)/$*/$(call handoff_module,$*).$$mode.budget.sdc || exit 1; \
	done
	$(call handoff_level,$*) --views $(HANDOFF_VIEWS_$*) \
	  --view-logs $(call handoff_logs,$(call handoff_module,$*),$(call handoff_variant,$*)) \
	  --views-made-by 'make abstract-$(subst attn_,,$(call handoff_module,$*))' \
	  --budgets $(HANDOFF_WORK)/$* --config signoff/$(call handoff_module,$*).toml

# ---------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------
# The tile's LEF and Liberty are written from its final database, one
# corner a session. Logs and reports go to the hand-off work folder, so
# that nothing is written under the flow's.
HANDOFF_LANE_VIEWS_attn_tile     := $(HANDOFF_VIEWS)
HANDOFF_LANE_VIEWS_attn_tile_eco := $(HANDOFF_VIEWS_ECO)

handoff_libs_slow    = ADDITIONAL_SLOW_LIBS
handoff_libs_fast    = ADDITIONAL_FAST_LIBS
handoff_libs_typical = ADDITIONAL_TYPICAL_LIBS

handoff_tile_results = $(call handoff_results,attn_tile,$(call handoff_variant,$(1)))
handoff_tile_libs    = $(HANDOFF_LANE_VIEWS_$(1))/attn_lane_$(2).lib $(HANDOFF_VIEWS)/attn_stream_$(2).lib
handoff_tile_inputs  = $(addprefix $(call handoff_tile_results,$(1))/,6_final.odb 6_final.sdc) \
  $(foreach corner,slow fast typical,$(call handoff_tile_libs,$(1),$(corner)))

handoff_abstract = $(call orfs,tile) FLOW_VARIANT=$(call handoff_variant,$(1)) CORNERS=$(2) \
  $(handoff_libs_$(2))='$(call handoff_tile_libs,$(1),$(2))' HANDOFF_VIEW_DIR=$(HANDOFF_WORK)/$(1)/views \
  LOG_DIR=$(HANDOFF_WORK)/$(1)/logs REPORTS_DIR=$(HANDOFF_WORK)/$(1)/reports OBJECTS_DIR=$(HANDOFF_WORK)/$(1)/objects \
  RUN_SCRIPT=$(CURDIR)/scripts/handoff_abstract.tcl RUN_LOG_NAME_STEM=abstract_$(2) run > /dev/null

# The ECO'd tile's GDS is the frozen top's final DEF merged with the
# ECO'd lane, as the flow merges the frozen tile's.
HANDOFF_ECO_LANE_GDS  = $(call handoff_results,attn_lane,$(HANDOFF_VARIANT_attn_lane_eco))/6_final.gds
HANDOFF_STREAM_GDS    = $(call handoff_results,attn_stream,$(HANDOFF_VARIANT_attn_stream))/6_final.gds
HANDOFF_ECO_TILE_GDS  = $(HANDOFF_WORK)/attn_tile_eco/attn_tile.gds
HANDOFF_ECO_TILE_LEFS = $(HANDOFF_VIEWS_ECO)/attn_lane.lef $(HANDOFF_VIEWS)/attn_stream.lef

handoff_merge = $(call orfs,tile) FLOW_VARIANT=$(call handoff_variant,attn_tile_eco) \
  TILE_VIEWS_DIR=$(HANDOFF_VIEWS) TILE_LANE_VIEWS_DIR=$(HANDOFF_VIEWS_ECO) ADDITIONAL_GDS='$(HANDOFF_ECO_LANE_GDS) $(HANDOFF_STREAM_GDS)' \
  GDS_MERGED_FILE=$(HANDOFF_ECO_TILE_GDS) LOG_DIR=$(HANDOFF_WORK)/attn_tile_eco/logs \
  OBJECTS_DIR=$(HANDOFF_WORK)/attn_tile_eco/objects do-klayout_tech do-klayout do-gds-merged > /dev/null

.PHONY: handoff-attn_tile
handoff-attn_tile:
	$(call handoff_check_variant,attn_tile)
	$(call handoff_check_files,attn_tile,$(call handoff_tile_inputs,attn_tile))
	rm -rf $(HANDOFF_WORK)/attn_tile
	$(call handoff_abstract,attn_tile,slow)
	$(call handoff_abstract,attn_tile,fast)
	$(call handoff_abstract,attn_tile,typical)
	$(call handoff_level,attn_tile) --views $(HANDOFF_WORK)/attn_tile/views \
	  --view-logs $(HANDOFF_WORK)/attn_tile/logs --views-made-by 'make handoff-attn_tile'

.PHONY: handoff-attn_tile_eco
handoff-attn_tile_eco:
	$(call handoff_check_variant,attn_tile_eco)
	$(call handoff_check_files,attn_tile_eco,$(call handoff_tile_inputs,attn_tile_eco) \
	  $(call handoff_tile_results,attn_tile_eco)/6_final.def $(HANDOFF_ECO_LANE_GDS) $(HANDOFF_STREAM_GDS) \
	  $(HANDOFF_ECO_TILE_LEFS))
	rm -rf $(HANDOFF_WORK)/attn_tile_eco
	$(call handoff_abstract,attn_tile_eco,slow)
	$(call handoff_abstract,attn_tile_eco,fast)
	$(call handoff_abstract,attn_tile_eco,typical)
	$(handoff_merge)
	$(call handoff_level,attn_tile_eco) --views $(HANDOFF_WORK)/attn_tile_eco/views \
	  --view-logs $(HANDOFF_WORK)/attn_tile_eco/logs --views-made-by 'make handoff-attn_tile_eco' \
	  --gds $(HANDOFF_ECO_TILE_GDS) \
	  --gds-made-by 'make handoff-attn_tile_eco, KLayout merge with the lane of variant $(HANDOFF_VARIANT_attn_lane_eco) ($(patsubst $(CURDIR)/%,%,$(HANDOFF_WORK))/attn_tile_eco/logs/6_1_merge.log)' \
	  --note 'frozen top with four lanes of variant $(HANDOFF_VARIANT_attn_lane_eco); its sign-off run timed the top with the frozen lanes'
