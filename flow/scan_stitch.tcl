# =====================================================================
# scan_stitch.tcl
# Scan chains stitched in placement order
# =====================================================================

# The stock step skips this placement when every pin is placed, and
# the chains need cell locations.
global_placement -skip_io -density [place_density_with_lb_addon]

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------
# Chain ports
# ---------------------------------------------------------------------
# The level's own chains end on scan outputs that the RTL ties low and
# start on scan inputs that drive nothing yet.
proc port_index {term} {
  regexp {\[(\d+)\]$} [$term getName] -> index
  return $index
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}

# Cells from a tie cell through buffers to a net, or nothing if the net
# has another source
proc tie_cells {net} {
  set cells {}
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} { return $cells }
    if {![string match BUF* $master]} { return {} }
    set net [[$driver findITerm A] getNet]
  }
}

set outputs {}
set inputs {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[string match {scan_out\[*} [$term getName]]} {
    if {[llength [tie_cells $net]]} {
      lappend outputs [list [port_index $term] $term]
    }
  } elseif {[string match {scan_in\[*} [$term getName]]} {
    if {[llength [$net getITerms]] == 0} {
      lappend inputs [list [port_index $term] $term]
    }
  }
}
set outputs [lmap item [lsort -integer -index 0 $outputs] {lindex $item 1}]
set inputs  [lmap item [lsort -integer -index 0 $inputs] {lindex $item 1}]
set chains  $::env(SCAN_CHAINS)
if {[llength $outputs] != $chains || [llength $inputs] != $chains} {
  error "scan: $chains chains wanted, found [llength $inputs] free scan inputs and [llength $outputs] tied scan outputs"
}

# ---------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------
# Flops are visited in vertical strips from west to east, up one strip
# and down the next, and the walk is cut into equal chains.
set strip [expr {10.0 * $unit}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set column [expr {int($x / $strip)}]
  set key [expr {$column % 2 ? -$y : $y}]
  lappend flops [list $column $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set length [expr {([llength $flops] + $chains - 1) / $chains}]

# ---------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [[lindex $inputs $chain] getNet]
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The tie that held the output low gives way to the chain's end.
  set output [lindex $outputs $chain]
  set cells [tie_cells [$output getNet]]
  $output disconnect
  $output connect $previous
  foreach cell $cells {
    set net [output_net $cell]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} break
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
  puts "scan: chain $chain, [$output getName] after [llength $members] flops"
}
