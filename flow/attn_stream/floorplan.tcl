# =====================================================================
# floorplan.tcl
# Stream partition pins
# =====================================================================

source $::env(FLOW_DIR)/pins.tcl

# ---------------------------------------------------------------------
# South edge
# ---------------------------------------------------------------------
# Slice, grant and drain pins of lanes 0 to 2, each straight above the
# matching lane pin across the channel.
foreach lane {0 1 2} {
  foreach {port x} [lane_pin_positions [lindex $plan::lane_x $lane]] {
    if {[regsub {^(sl|dr|dg)_} $port "\\1${lane}_" stream_port]} {
      edge_pin $stream_port M3 south 0.0 $x
    }
  }
}

# ---------------------------------------------------------------------
# East edge below the notch
# ---------------------------------------------------------------------
# Lane 3, results, page control, clock, reset and scan turn into the
# top region here. M4 and the M6 tracks between supply straps share it.
set notch [expr {$plan::notch_y - $plan::stream_y}]
set core_y [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set straps [strap_bands {*}$plan::m6_straps $core_y $plan::stream_height]
set slots [lsort -real -index 0 [concat \
  [track_slots M4 0.5 [expr {$notch - 0.5}] 2] \
  [track_slots M6 0.5 [expr {$notch - 0.5}] 1 $straps]]]
set ports {}
foreach bus $plan::stream_east_order {
  lappend ports {*}[port_bits $bus]
}
place_row $ports east $plan::stream_width $slots

# ---------------------------------------------------------------------
# East edge beside the kv channel
# ---------------------------------------------------------------------
set slots [track_slots M4 [expr {$notch + $plan::kv_start}] $plan::stream_height $plan::pin_step]
set ports {}
foreach bus $plan::kv_order {
  lappend ports {*}[port_bits $bus]
}
place_row $ports east $plan::stream_width $slots
check_pins_placed
