# =====================================================================
# config.mk
# Tile top level flow settings
# =====================================================================

export DESIGN_NAME = attn_tile
LEVEL_SOURCES      = attn_tile.sv tile_*.sv
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE  = $(PROJECT_DIR)/constraints/attn_tile.func.sdc
export LEVEL_SDC = $(SDC_FILE)

# ---------------------------------------------------------------------
# Partition abstracts
# ---------------------------------------------------------------------
# Views of the routed partitions, written by the abstract targets, or
# of their floorplans when TILE_VIEWS_DIR names the early views.
# TILE_LANE_VIEWS_DIR moves the lane's views alone: the ECO'd tile takes
# the ECO'd lane's. Overriding ADDITIONAL_LEFS on the command line instead
# dropped the RVT and SLVT cell LEFs that the platform appends to it, and
# the GDS merge then drew 23,832 of those cells away from their places.
PARTITIONS      = attn_lane attn_stream
TILE_VIEWS_DIR ?= $(PROJECT_DIR)/build/flow/views
TILE_LANE_VIEWS_DIR ?= $(TILE_VIEWS_DIR)
ABSTRACT        = $(if $(filter attn_lane,$(1)),$(TILE_LANE_VIEWS_DIR),$(TILE_VIEWS_DIR))/$(1)

export ADDITIONAL_LEFS      = $(foreach block,$(PARTITIONS),$(call ABSTRACT,$(block)).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach block,$(PARTITIONS),$(call ABSTRACT,$(block))_slow.lib)
export ADDITIONAL_FAST_LIBS = $(foreach block,$(PARTITIONS),$(call ABSTRACT,$(block))_fast.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export GDS_ALLOW_EMPTY      = fake.*

# Layouts of the final partitions
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/flow/attn_lane/results/asap7/attn_lane/repair/6_final.gds \
                        $(PROJECT_DIR)/build/flow/attn_stream/results/asap7/attn_stream/repair/6_final.gds

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# The fetch candidate, the result register and the response queue load
# on req_ready or res_ready (450 ps input budgets). Their ICGs missed
# setup by up to 21 ps after the tree, so they keep enable muxes.
export CLOCK_GATE_EXCLUDE = u_fetch.cand_* res_data* u_response_queue.*

# ---------------------------------------------------------------------
# Floorplan and power
# ---------------------------------------------------------------------
TILE_WIDTH  := $(shell awk 'BEGIN { print $(PLAN_STREAM_WIDTH) + $(PLAN_CHANNEL) + $(PLAN_NOTCH_WIDTH) }')
TILE_HEIGHT := $(shell awk 'BEGIN { print $(PLAN_LANE_HEIGHT) + $(PLAN_CHANNEL) + $(PLAN_STREAM_HEIGHT) }')
NOTCH_X     := $(shell awk 'BEGIN { print $(PLAN_STREAM_WIDTH) + $(PLAN_CHANNEL) }')
NOTCH_Y     := $(shell awk 'BEGIN { print $(TILE_HEIGHT) - $(PLAN_NOTCH_HEIGHT) }')

# The router takes the northeast corner, so the outline is an L. The
# utilization counts the top's own cells over the area that the
# partitions leave.
export DIE_AREA           = 0 0 $(TILE_WIDTH) 0 $(TILE_WIDTH) $(NOTCH_Y) \
                            $(NOTCH_X) $(NOTCH_Y) $(NOTCH_X) $(TILE_HEIGHT) 0 $(TILE_HEIGHT)
export CORE_AREA          = $(call inset,$(DIE_AREA))
export PDN_TCL            = $(FLOW_DIR)/pdn_tile.tcl
export MAX_ROUTING_LAYER  = M7
export MACRO_ROWS_HALO_X  = 0.5
export MACRO_ROWS_HALO_Y  = 0.5
export UTILIZATION_TARGET = 16
export SCAN_CHAINS        = 2

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
export PLACE_DENSITY        = 0.50
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_pre.tcl

# Input buffers further than 40 um from their pins are put 20 um from
# them after global placement (flow/global_place_post.tcl): in a trial
# with the channels beside lane 3 blocked, req_ready's buffer stood far
# enough from its pin that the port's driver gave it 267 ps of slew, and
# the fetch candidates missed setup by 27 ps after the tree.
export PORT_BUFFER_HOLD       = 40
export PORT_BUFFER_HOLD_REACH = 20

# A partition pin that an input buffer drives from more than 40 um away
# gets a buffer of its own at the pin after global placement
# (flow/global_place_post.tcl), of the driving cell in the partitions'
# constraints: their views check inputs without the slew of the top's
# wire, and scan_in[3]'s BUFx2 gave lane 1's pin 188.7 ps over 21.5 fF
# (run eighth-pass: flat timing -2.2 ps, the tile's sign-off +42.0 ps).
export PORT_BUFFER_FEED      = 40
export PORT_BUFFER_FEED_CELL = BUFx2_ASAP7_75t_R

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# The flow's arguments, without the double-spacing rule on the tree's
# root nets: around the result buffer's 32 gated banks in the top region
# the global router gave that rule up net by net and still overflowed.
# The result buffer's gated banks are spread over the top region, and
# with the default clusters their leaves reached 92 ps of slew at the
# typical corner (limit 60). Clusters of 12 sinks within 25 um still left
# 84.6 ps at the sinks behind leaf buffers whose own output slew was
# 27 ps; clusters of 10 within 15 um made it worse, 99.4 ps (run
# tile-closure), so the clusters are back at 12 within 25 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
                  -buf_list "$(CTS_BUF_LIST)"

# The mended leaves read up to 78.3 ps at the typical corner once routed,
# in the channel west of lane 3, after mending to 60 ps at the slow
# corner on placement parasitics (run seventh-pass): the tile mends to
# 50 ps, and splits every buffer-driven leaf net that spans more than
# 40 um.
export CTS_CLOCK_SLEW_BOUND = 50
export CTS_CLOCK_SPAN_BOUND = 40

# The tree's hold repair runs twice: one call left the kv input
# registers' hold open (record fourth-pass).
export CTS_HOLD_SECOND_PASS = 1

# The repair stage on the routed tile, and the ECO'd tile made from its
# results, may also take SLVT cells, whose swaps keep every footprint
# and wire. On the fourth-pass tile the res_ready fan-out to the result
# register, all LVT already, missed setup by 2.6 ps at sign-off; the
# same six cells in SLVT took the worst setup slack on sign-off's
# parasitics to +13.7 ps, on another path (run fifth-pass).
ifneq ($(filter repair eco,$(FLOW_VARIANT)),)
export ASAP7_USE_VT = LVT RVT SLVT
endif

# The repair stage moves each input buffer that stands more than 40 um
# from its pin to the pin, as a BUFx6f: scan_in[2] and scan_in[3] drove
# 139 um of wire from the port on the fourth-pass tile.
export PORT_BUFFER_DISTANCE = 40
export PORT_BUFFER_CELL     = BUFx6f_ASAP7_75t_L

# The repair stage clocks earlier each port register that sign-off's
# parasitics put more than 40 ps after the port registers' mean (limit
# 50): on the ninth pass's tile u_result.out_status_reg stood 57.8 ps
# after it, behind a slow branch of the top's tree (flow/eco.tcl).
export ECO_PORT_SKEW_BOUND = 40

# Routing cost 26 ps of setup on the res_ready fan-out and pushed 22 long
# nets 12 % over the slew limit, so repair works to margins.
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN        = 15

# ---------------------------------------------------------------------
# Final report
# ---------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl
