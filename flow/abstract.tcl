# =====================================================================
# abstract.tcl
# Partition LEF and timing view of one corner
# =====================================================================

# From the floorplan the view serves the top's synthesis and floorplan,
# from the placement the top's placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ABSTRACT_SOURCE).odb $::env(ABSTRACT_SOURCE).sdc
if {[string index $::env(ABSTRACT_SOURCE) 0] >= 3} {
  estimate_parasitics -placement
}

# The clock port's driving cell would count into every arc.
set_drive 0 [get_ports clk]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set stem $::env(RESULTS_DIR)/$::env(DESIGN_NAME)
write_timing_model -scene $corner ${stem}_$corner.lib
write_abstract_lef -bloat_occupied_layers $stem.lef

# Before the tree is built the clock is one net to every register,
# which gives the view over a nanosecond of insertion. Its clock tree
# paths are set to zero, so that the top sees the registers clocked at
# the pin, as the other arcs of the view assume.
set file [open ${stem}_$corner.lib]
set lines {}
set zero 0
foreach line [split [read $file] \n] {
  if {[string match *_clock_tree_path* $line]} {
    set zero 2
  }
  if {$zero && [regsub {values\("[^"]*"\)} $line {values("0.0")} line]} {
    incr zero -1
  }
  lappend lines $line
}
close $file
set file [open ${stem}_$corner.lib w]
puts -nonewline $file [join $lines \n]
close $file
