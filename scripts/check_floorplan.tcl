# =====================================================================
# check_floorplan.tcl
# Placed level held to the floorplan and scan plan
# =====================================================================

# Runs in the level's flow environment ('make check-floorplan-LEVEL'),
# on the placed database or on CHECK_ODB.

source $::env(FLOW_DIR)/plan.tcl

set level $::env(DESIGN_NAME)
set odb $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb $::env(CHECK_ODB)
}
read_db $odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc um {value} {
  return [expr {double($value) / $::unit}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.002}]
}

# ---------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------
# Utilization is cells, taps and macros over the core, as sign-off
# counts it. At the tile only the top's own cells count, over the core
# that the partitions leave free. Scan flops, port buffers and taps may
# add up to ten points to the synthesized start.
set points [[$block getDieAreaPolygon] getPoints]
set outline 0.0
for {set i 0} {$i < [$points size]} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {($i + 1) % [$points size]}]]
  set outline [expr {$outline + [um [$a getX]] * [um [$b getY]] - [um [$b getX]] * [um [$a getY]]}]
}
set outline [expr {abs($outline) / 2.0}]

set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
if {$level eq "attn_tile"} {
  set utilization [expr {100.0 * $cells / ($outline - $macros)}]
} else {
  set core [$block getCoreArea]
  set utilization [expr {100.0 * ($cells + $macros) / ([um [$core dx]] * [um [$core dy]])}]
}
set target $::env(UTILIZATION_TARGET)
puts [format "utilization %.1f %% against a start of %s %%" $utilization $target]
if {$utilization < $target - 2.0 || $utilization > $target + 10.0} {
  fail "utilization [format %.1f $utilization] % is outside $target - 2 to $target + 10"
}

# ---------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------
# The limits name the top signal and supply layers of the level.
set limits [open $::env(FLOW_DIR)/../signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> signal_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> supply_layer
set signal_level [[$tech findLayer $signal_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]

if {$::env(MAX_ROUTING_LAYER) ne $signal_layer} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the limits say $signal_layer"
}
if {[$block getMaxRoutingLayer] != $signal_level} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer], not $signal_layer"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $supply_level} {
        fail "[$net getName] has a shape on [$layer getName], above $supply_layer"
        break
      }
    }
  }
}
if {$level ne "attn_tile"} {
  foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fail "$net pin on [[$box getTechLayer] getName], not $supply_layer"
        }
      }
    }
  }
}

# ---------------------------------------------------------------------
# Pin edges
# ---------------------------------------------------------------------
# Each port's pin lies on the edge that the plan gives its bus.
set die [$block getDieArea]
switch $level {
  attn_lane {
    set rules {{.*} north}
  }
  attn_stream {
    set kv_line [expr {$plan::notch_y - $plan::stream_y}]
    set rules {{^(sl|dr|dg)[0-2]_} south {^kv_} east_upper {.*} east_lower}
  }
  attn_tile {
    set rules {{^kv_} notch_east {.*} notch_north}
  }
}
set north_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  foreach {pattern edge} $rules {
    if {[regexp $pattern $name]} break
  }
  set box [$term getBBox]
  set on [switch $edge {
    north       { expr {[$box yMax] == [$die yMax]} }
    south       { expr {[$box yMin] == [$die yMin]} }
    east_upper  { expr {[$box xMax] == [$die xMax] && [um [$box yMin]] >= $kv_line} }
    east_lower  { expr {[$box xMax] == [$die xMax] && [um [$box yMax]] <= $kv_line} }
    notch_east  { expr {[near [um [$box xMax]] $plan::notch_x] && [um [$box yMin]] >= $plan::notch_y} }
    notch_north { expr {[near [um [$box yMax]] $plan::notch_y] && [um [$box xMin]] >= $plan::notch_x} }
  }]
  if {!$on} {
    fail "pin $name is not on its $edge edge"
  }
  if {$edge eq "notch_north"} {
    lappend north_pins [list [$box xMin] $name]
  }
}
if {$level eq "attn_tile" && [lindex [lsort -integer -index 0 $north_pins] 0 1] ne "clk"} {
  fail "clk is not the pin nearest the inner notch corner"
}

# ---------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------
# SRAMs are only flipped, touch an edge of the partition and face their
# pins away from it, with no other macro in front of them. Partitions
# stand where the plan puts them.
set expected [dict get {attn_lane 4 attn_stream 8 attn_tile 5} $level]
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $blocks] != $expected} {
  fail "[llength $blocks] macros, the plan has $expected"
}
foreach inst $blocks {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$level eq "attn_tile"} {
    set master [[$inst getMaster] getName]
    if {$master eq "attn_stream"} {
      set x $plan::stream_x
      set y $plan::stream_y
    } else {
      regexp {(\d+)$} $name -> index
      set x [lindex $plan::lane_x $index]
      set y $plan::lane_y
    }
    if {$orient ne "R0" || ![near [um [$box xMin]] $x] || ![near [um [$box yMin]] $y]} {
      fail "partition $name at [um [$box xMin]] [um [$box yMin]] $orient, the plan has $x $y R0"
    }
    continue
  }
  if {$orient ni {R0 MY}} {
    fail "macro $name is $orient, only R0 and MY face the logic"
    continue
  }
  set flush [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] \
    || [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
  if {!$flush} {
    fail "macro $name touches no edge of the partition"
  }
  set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  set front [expr {$orient eq "R0" ? $pin_x - $unit : $pin_x + $unit}]
  if {$pin_x == [$die xMin] || $pin_x == [$die xMax]} {
    fail "macro $name has its pins against the partition edge"
  }
  foreach other $blocks {
    if {$other eq $inst} continue
    set facing [$other getBBox]
    if {[$facing xMin] < max($pin_x, $front) && [$facing xMax] > min($pin_x, $front) \
      && [$facing yMin] < [$box yMax] && [$facing yMax] > [$box yMin]} {
      fail "macro $name has [$other getName] in front of its pins"
    }
  }
}

# ---------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------
# Nothing lies in the router's corner, and every metal has a keep-out
# over it.
proc in_notch {box} {
  expr {[um [$box xMax]] > $plan::notch_x + 0.001 && [um [$box yMax]] > $plan::notch_y + 0.001}
}

if {$level eq "attn_tile"} {
  foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} { fail "instance [$inst getName] lies in the notch" }
  }
  foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} { fail "row [$row getName] reaches into the notch" }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[in_notch $box]} { fail "pin [$term getName] reaches into the notch" }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[in_notch $shape]} {
          fail "[$net getName] has supply metal in the notch"
          break
        }
      }
    }
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[near [um [$box xMin]] $plan::notch_x] && [near [um [$box yMin]] $plan::notch_y]
      && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered} {
      fail "no keep-out over the notch on [$layer getName]"
    }
  }
}

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
# Each chain is traced from its scan input through SI and QN, across
# buffers, to a scan output. Every flop is a scan flop on some chain.
# The next flop or scan output after a net, through at most a few
# buffers, since repair may have buffered a flop's output net
proc next_on_chain {net {depth 4}} {
  foreach term [$net getBTerms] {
    if {[string match {scan_out\[*} [$term getName]]} { return [list end [$term getName]] }
  }
  set buffers {}
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop [$term getInst]] }
    if {[string match BUF* $master] && $pin eq "A"} { lappend buffers [$term getInst] }
  }
  if {$depth > 0} {
    foreach buffer $buffers {
      set found [next_on_chain [[$buffer findITerm Y] getNet] [expr {$depth - 1}]]
      if {[llength $found]} { return $found }
    }
  }
  return {}
}

set on_chain 0
set chains 0
foreach term [$block getBTerms] {
  if {![string match {scan_in\[*} [$term getName]]} continue
  set net [$term getNet]
  set flops 0
  while {1} {
    lassign [next_on_chain $net] kind item
    if {$kind ne "flop" || $flops > 100000} break
    incr flops
    set net [[$item findITerm QN] getNet]
  }
  if {$kind eq "end" && $flops > 0} {
    incr chains
    incr on_chain $flops
    puts "scan chain from [$term getName] to $item, $flops flops"
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "flop [$inst getName] is a $master, not a scan flop"
  }
}
if {$chains != $::env(SCAN_CHAINS)} {
  fail "$chains scan chains, the plan has $::env(SCAN_CHAINS)"
}
if {$on_chain != $scan_flops} {
  fail "$on_chain of $scan_flops scan flops are on a chain"
}

# ---------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $level FAILED, $failures findings"
  exit 1
}
puts "check_floorplan: $level passed"
