# =====================================================================
# cts_post.tcl
# SRAM clock pins to the register tree, then timing repair
# =====================================================================

# ---------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------
# Each pin joins the leaf net of the nearest clock buffer that drives
# flops, so the SRAM is clocked with its neighbours.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach load [[$output getNet] getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
      lappend leaves [list {*}[$inst getLocation] [$output getNet]]
      break
    }
  }
}
foreach pin $::sram_clock_pins {
  lassign $pin term
  lassign [[$term getInst] getLocation] x y
  set best ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $d < $distance} {
      set best $net
      set distance $d
    }
  }
  $term connect $best
}
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Timing repair on the built tree
# ---------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints find once the tree exists.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
repair_timing_helper
detailed_placement
check_placement -verbose
