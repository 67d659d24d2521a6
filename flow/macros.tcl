# =====================================================================
# macros.tcl
# Procedures for macro placement
# =====================================================================

# Instances of one master, sorted by name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Fix a macro with the lower-left corner of its outline at x y. The
# core stops short of the partition edge, where place_macro would not
# go, so the database is set directly.
proc place_fixed {inst x y orientation} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "macro [$inst getName] $orientation at [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}]"
}

# Keep placement density at half beside a macro's pin edge, so that
# about five hold buffers for each input fit next to its pins.
proc reserve_pin_strip {inst} {
  set block  [ord::get_db_block]
  set unit   [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set inputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} { incr inputs }
  }
  set buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
  set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($unit * $unit)}]
  set box    [$inst getBBox]
  set length [expr {([$box yMax] - [$box yMin]) / double($unit)}]
  set width  [expr {5 * $inputs * $buffer_area / ($length * 0.5)}]
  # Pins are on the west edge of the master, east once mirrored.
  if {[$inst getOrient] in {MY R180}} {
    set x0 [expr {[$box xMax] / double($unit)}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {[$box xMin] / double($unit)}]
    set x0 [expr {$x1 - $width}]
  }
  set y0 [expr {[$box yMin] / double($unit)}]
  set y1 [expr {[$box yMax] / double($unit)}]
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 50
}
