# =====================================================================
# macros.tcl
# Stream partition page buffer macro placement
# =====================================================================

source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/macros.tcl

# The eight macros stand flush with the north edge in facing pairs, so
# that the two macros of a pair share one pin channel that opens onto
# the logic below. Pairs stand back to back.
set macros [instances_of fakeram_256x128]
if {[llength $macros] != 8} {
  error "macros: expected 8 page buffer macros, found [llength $macros]"
}

set unit   [[ord::get_db_block] getDbUnitsPerMicron]
set width  [expr {[[[lindex $macros 0] getMaster] getWidth] / double($unit)}]
set height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($unit)}]
set y      [expr {$plan::stream_height - $height}]

foreach {west east} $macros pair {0 1 2 3} {
  set x [expr {$pair * (2 * $width + $plan::ram_channel)}]
  place_fixed $west $x $y MY
  place_fixed $east [expr {$x + $width + $plan::ram_channel}] $y R0
}

foreach macro $macros {
  reserve_pin_strip $macro
}
