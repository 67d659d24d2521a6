# =====================================================================
# macros.tcl
# Head lane accumulator macro placement
# =====================================================================

source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/macros.tcl

# Two macros stand flush with each side edge at mid-height, pins
# facing the datapath between them, so that neither the slice inputs
# nor the drain outputs on the north edge are far from them.
set macros [instances_of fakeregfile_64x64]
if {[llength $macros] != 4} {
  error "macros: expected 4 accumulator macros, found [llength $macros]"
}

set unit   [[ord::get_db_block] getDbUnitsPerMicron]
set width  [expr {[[[lindex $macros 0] getMaster] getWidth] / double($unit)}]
set height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($unit)}]
set east   [expr {$plan::lane_width - $width}]

# Macro rows start on 2.16 um steps, a whole number of cell rows and
# M4 tracks, so that the macro pins stay on track.
set step   [expr {ceil($height / 2.16) * 2.16}]
set lower  [expr {round(($plan::lane_height - 2 * $step) / 2 / 2.16) * 2.16}]
set upper  [expr {$lower + $step}]

place_fixed [lindex $macros 0] 0.0   $lower MY
place_fixed [lindex $macros 1] 0.0   $upper MY
place_fixed [lindex $macros 2] $east $lower R0
place_fixed [lindex $macros 3] $east $upper R0

foreach macro $macros {
  reserve_pin_strip $macro
}
