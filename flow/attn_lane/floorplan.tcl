# =====================================================================
# floorplan.tcl
# Head lane pins
# =====================================================================

source $::env(FLOW_DIR)/pins.tcl

# Every pin is on the north edge, facing the stream and the channel.
foreach {port x} [lane_pin_positions 0.0] {
  edge_pin $port M3 north $plan::lane_height $x
}
check_pins_placed
