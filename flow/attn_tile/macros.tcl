# =====================================================================
# macros.tcl
# Tile partition placement
# =====================================================================

source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/macros.tcl

set stream [instances_of attn_stream]
set lanes  [instances_of attn_lane]
if {[llength $stream] != 1 || [llength $lanes] != 4} {
  error "macros: expected one stream and four lanes"
}

place_fixed $stream $plan::stream_x $plan::stream_y R0
foreach lane $lanes x $plan::lane_x {
  place_fixed $lane $x $plan::lane_y R0
}
