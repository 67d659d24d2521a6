# =====================================================================
# config.mk
# Stream partition flow settings
# =====================================================================

export DESIGN_NAME = attn_stream
LEVEL_SOURCES      = kv_page_ram.sv attn_stream.sv stream_*.sv
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE  = $(PROJECT_DIR)/constraints/attn_stream.func.sdc
export LEVEL_SDC = $(SDC_FILE)

# ---------------------------------------------------------------------
# Page buffer macros
# ---------------------------------------------------------------------
export ADDITIONAL_LEFS         = $(KIT_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS         = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_SLOW_LIBS    = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS    = $(ADDITIONAL_LIBS)
export ADDITIONAL_TYPICAL_LIBS = $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY         = fake.*

# ---------------------------------------------------------------------
# Floorplan and power
# ---------------------------------------------------------------------
export DIE_AREA           = 0 0 $(PLAN_STREAM_WIDTH) $(PLAN_STREAM_HEIGHT)
export CORE_AREA          = $(call inset,$(DIE_AREA))
export PDN_TCL            = $(FLOW_DIR)/pdn_partition.tcl
export MAX_ROUTING_LAYER  = M6
export UTILIZATION_TARGET = 52
export SCAN_CHAINS        = 2

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
export CTS_INSERTION_DELAY = $(PLAN_INSERTION_DELAY)

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
export PLACE_DENSITY = 0.60

# ---------------------------------------------------------------------
# Repair margins
# ---------------------------------------------------------------------
# After routing, sign-off read setup up to 10 ps and output slews up to
# 16 % worse than the flow's own estimates, and flat timing reads hold 4
# to 6 ps worse inside a partition than the partition alone.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 15
export SLEW_MARGIN        = 20

# ---------------------------------------------------------------------
# Far input buffers (repair stage, flow/eco_ports.tcl)
# ---------------------------------------------------------------------
# The sixth pass read 0.3208 ns (limit 0.32) at the slow corner on the
# input buffer of dr3_data[227], drawn 95 um from its east-edge pin and
# driven over that wire by the port's driver. Only buffers whose input
# the repair stage still finds over the limit on sign-off's parasitics
# are moved, to 40 um from their pins along the way to where the placer
# drew them, and sized to drive the rest. Moving every buffer beyond a
# distance did not route: the 77 beyond 60 um, put at their pins, left
# about 800 violations (sixth pass); the 51 beyond 80 um, put 40 um
# from them, 1,974 after the first iteration (seventh pass).
export PORT_BUFFER_DISTANCE = 40
export PORT_BUFFER_OVER_SLEW = 1
export PORT_BUFFER_REACH    = 40
export PORT_BUFFER_CELL     = BUFx6f_ASAP7_75t_L
# The router takes each iteration over the whole stream (about 8 minutes
# at 11 threads) and, with one buffer moved, started from 751 violations
# on a database whose own route had ended at 2 (seventh pass): three
# iterations, and the moves stand when none of the violations left is on
# a net that the stage routed.
export PORT_BUFFER_ROUTE_ITERATIONS = 3
export PORT_BUFFER_ACCEPT_ROUTED    = 1
