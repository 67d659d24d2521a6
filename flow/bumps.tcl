# =====================================================================
# bumps.tcl
# Supply feed points of the tile's bumps for sign-off
# =====================================================================

# Each rail has a bump every 50 um in both directions, and the VSS
# grid is offset by 25 um from the VDD grid. A bump feeds the M9 straps
# of its net under its 16 um pad, at points 4 um apart along each
# strap. Pads that would reach past the outline or into the notch are
# left out. Rows at y = 275 (VDD) and y = 300 (VSS) lie over the
# stream's page buffer macros.

source $::env(FLOW_DIR)/plan.tcl

read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

set pitch 50.0
set pad   16.0
set step  4.0
set origins {VDD {25.0 25.0} VSS {50.0 50.0}}

# M9 straps of each net, as {x0 y0 x1 y1} in um
proc straps {block net layer unit} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
      lappend found [list [expr {[$shape xMin] / double($unit)}] [expr {[$shape yMin] / double($unit)}] \
                          [expr {[$shape xMax] / double($unit)}] [expr {[$shape yMax] / double($unit)}]]
    }
  }
  return $found
}

proc inside_tile {x0 y0 x1 y1} {
  if {$x0 < 0 || $y0 < 0 || $x1 > $plan::tile_width || $y1 > $plan::tile_height} { return 0 }
  if {$x1 > $plan::notch_x && $y1 > $plan::notch_y} { return 0 }
  return 1
}

set lines {}
set count {}
foreach {net origin} $origins {
  lassign $origin first_x first_y
  set shapes [straps $block $net M9 $unit]
  set points {}
  set bumps 0
  for {set x $first_x} {$x < $plan::tile_width} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y < $plan::tile_height} {set y [expr {$y + $pitch}]} {
      set x0 [expr {$x - $pad / 2}]
      set y0 [expr {$y - $pad / 2}]
      set x1 [expr {$x + $pad / 2}]
      set y1 [expr {$y + $pad / 2}]
      if {![inside_tile $x0 $y0 $x1 $y1]} continue
      set fed 0
      foreach shape $shapes {
        lassign $shape sx0 sy0 sx1 sy1
        set centre [expr {($sx0 + $sx1) / 2}]
        if {$centre < $x0 || $centre > $x1} continue
        for {set py [expr {$y0 + $step / 2}]} {$py < $y1} {set py [expr {$py + $step}]} {
          if {$py < $sy0 || $py > $sy1} continue
          lappend points [format {["M9", %.3f, %.3f]} $centre $py]
          set fed 1
        }
      }
      if {!$fed} {
        error "bumps: the $net bump at $x $y meets no M9 strap of its net"
      }
      incr bumps
    }
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  lappend count "$net $bumps bumps, [llength $points] points"
}

set file [open $::env(BUMPS_FILE) w]
puts $file "# Written by flow/bumps.tcl from the tile's power grid"
puts $file [join $lines \n]
close $file
puts "bumps: [join $count {; }]"
