# =====================================================================
# eco_apply.tcl
# Repair swaps made on the routed database
# =====================================================================

# A plain session: no timer and no router, so every net keeps its wires.
read_db $::env(RESULTS_DIR)/../$::env(ECO_SOURCE_VARIANT)/6_final.odb
source $::env(FLOW_DIR)/flavours.tcl
read_missing_flavours
set block [ord::get_db_block]

set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired $net
  }
}

set swaps [open $::env(RESULTS_DIR)/swaps.txt]
set count 0
foreach line [split [read $swaps] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: no cell $name or master $master_name"
  }
  if {[[$inst getMaster] getWidth] != [$master getWidth]} {
    error "eco: $master_name does not fit in the place of $name"
  }
  $inst swapMaster $master
  incr count
}
close $swaps

set lost 0
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
if {$lost} {
  error "eco: $lost of [llength $wired] routed nets lost their wires"
}
puts "eco: $count swaps made, every routed net keeps its wires"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/../$::env(ECO_SOURCE_VARIANT)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
