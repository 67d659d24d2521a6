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
# Far input buffers (repair stage, flow/eco_ports.tcl): not set
# ---------------------------------------------------------------------
# The sixth pass read 0.3208 ns (limit 0.32) at the slow corner on the
# input buffer of dr3_data[227], drawn 95 um from its east-edge pin and
# driven over that wire by the port's driver. Three moves of input
# buffers on the routed stream did not route (records sixth-pass and
# seventh-pass): the 77 beyond 60 um put at their pins (about 800
# violations left), the 51 beyond 80 um put 40 um from them (1,974 after
# the first iteration), and the one over the slew limit put 40 um from
# its pin (751 and 710 after two iterations, then a pin without access
# on an untouched net and 18,473 after the route began again). The router
# finds 598 violations on the stream's routed database read back, where
# its own route had ended at 2, and works on all of them. The stage is
# therefore not enabled here; the miss stands until the buffers are held
# near their pins before routing.

# ---------------------------------------------------------------------
# Input buffers held near their pins (global placement, flow/
# global_place_post.tcl)
# ---------------------------------------------------------------------
# Instead, each input buffer that global placement draws more than 60 um
# from its pin is put 40 um from it before legalization, so that the
# port's driver sees at most that wire.
export PORT_BUFFER_HOLD       = 60
export PORT_BUFFER_HOLD_REACH = 40
