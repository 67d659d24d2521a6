# =====================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# =====================================================================

# Chains stitched in placement order cross from one clock branch to
# another at almost every stage. A QN to SI hop has only the clock to
# output delay against the skew, so such chains took about 3,900 hold
# buffers in a lane. Each chain keeps its flops, and is walked again
# one leaf net at a time, leaves in vertical strips as at stitching.

proc serpentine {items strip} {
  # items: {x y payload}, strip in database units
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set column [expr {int($x / $strip)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $payload]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc scan_input_of {inst} {
  return [$inst findITerm SI]
}

# Loads of a net and of the buffers that it drives, nearest first
proc buffered_loads {net {depth 0}} {
  set loads {}
  set deeper {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lappend loads $term
    set inst [$term getInst]
    if {$depth < 6 && [string match BUF* [[$inst getMaster] getName]]} {
      lappend deeper [[$inst findITerm Y] getNet]
    }
  }
  foreach next $deeper {
    if {$next ne "NULL"} { lappend loads {*}[buffered_loads $next [expr {$depth + 1}]] }
  }
  return $loads
}

# The flop whose SI a net drives, directly or through buffers
proc next_in_chain {net} {
  foreach term [buffered_loads $net] {
    if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
      return [$term getInst]
    }
  }
  return ""
}

# The port buffer input or port that ends a chain on its scan output
proc chain_end {net} {
  foreach term [$net getBTerms] {
    if {[string match {scan_out\[*} [$term getName]]} { return $term }
  }
  foreach term [buffered_loads $net] {
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach port [[[$inst findITerm Y] getNet] getBTerms] {
      if {[string match {scan_out\[*} [$port getName]]} { return $term }
    }
  }
  return ""
}

# Buffers left without loads, with their nets
proc remove_idle_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set strip [expr {10.0 * $unit}]

foreach port [$block getBTerms] {
  if {![string match {scan_in\[*} [$port getName]]} continue

  # Head net, past the port buffer
  set head [$port getNet]
  set first [next_in_chain $head]
  if {$first eq ""} continue
  set head [[[scan_input_of $first] getNet] getName]
  set head [$block findNet $head]

  # Members in their stitched order
  set members {}
  set flop $first
  while {$flop ne ""} {
    lappend members $flop
    set flop [next_in_chain [[$flop findITerm QN] getNet]]
  }

  # The port buffer or port that ends the chain
  set tail_net [[[lindex $members end] findITerm QN] getNet]
  set tail [chain_end $tail_net]
  if {$tail eq ""} {
    error "scan: the chain from [$port getName] does not reach a scan output after [llength $members] flops"
  }

  # New order, one leaf net at a time
  set leaves {}
  foreach flop $members {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set groups {}
  dict for {leaf flops} $leaves {
    set x 0
    set y 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    set count [llength $flops]
    set local [serpentine [lmap flop $flops {list {*}[$flop getLocation] $flop}] $strip]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lappend groups [list $x $y [list $x $y $local]]
  }

  # The walk is closed into a loop and opened at the leaf nearest the
  # scan input. Its last leaf is then the one next to the first, so
  # both ends of the chain lie near the scan pins, which the tile's
  # scan ports reach with little time to spare.
  set walk [serpentine $groups $strip]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set start 0
  set nearest ""
  foreach group $walk index [lsearch -all $walk *] {
    lassign $group x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set start $index
    }
  }
  set order {}
  foreach group [concat [lrange $walk $start end] [lrange $walk 0 [expr {$start - 1}]]] {
    lappend order {*}[lindex $group 2]
  }

  # Rewire, each SI straight from the QN net of the flop before it
  foreach flop $order {
    [scan_input_of $flop] disconnect
  }
  set previous $head
  foreach flop $order {
    [scan_input_of $flop] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  puts "scan: [$port getName] chain of [llength $order] flops over [dict size $leaves] clock leaves"
}
puts "scan: [remove_idle_buffers $block] buffers without loads removed"
