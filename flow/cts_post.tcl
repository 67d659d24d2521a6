# =====================================================================
# cts_post.tcl
# Chains, SRAM clocks and insertion delay, then timing repair
# =====================================================================

source $::env(FLOW_DIR)/scan_reorder.tcl

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Ungated tree
# ---------------------------------------------------------------------
# Nets reached from the clock port through buffers alone, with the
# location and fast corner arrival of each driver. Nets behind a clock
# gate are left out, because the SRAMs must see every edge.
proc ungated_tree_nets {block} {
  set found {}
  set frontier [list [[$block findBTerm clk] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set arrival [get_property [get_pins [$inst getName]/Y] arrival_min_rise]
        lappend found [list $output {*}[$inst getLocation] $arrival]
        lappend next $output
      }
    }
    set frontier $next
  }
  return $found
}

# ---------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------
# An SRAM holds its inputs 50 ps after its clock at every corner, and
# its input registers drive it with next to no logic. Clocked with
# those registers, a lane needed over 400 hold buffers at its SRAMs.
# Each SRAM is therefore clocked, at the fast corner, 70 ps ahead of
# the earliest register that feeds it. A buffer beside its clock pin
# drives the pin, which loads a net with 25 fF, and takes its input
# from the nearest ungated net that arrives early enough. The early
# clock also gives the read data more time.
set sram_lead   70.0
set buffer_cell [[ord::get_db] findMaster $::env(CTS_ROOT_DELAY_CELL)]
set nets [ungated_tree_nets $block]
set srams {}
foreach pin $::sram_clock_pins {
  dict lappend srams [[lindex $pin 0] getInst] [lindex $pin 0]
}
set index 0
dict for {inst terms} $srams {
  set name [$inst getName]
  set data {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [lsearch -exact $terms $term] < 0} {
      lappend data [get_pins $name/[[$term getMTerm] getName]]
    }
  }
  set launch {}
  foreach start [get_fanin -to $data -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set clock_pin [get_pins -quiet -of [get_cells -of $start] -filter "name==CLK"]
    if {$clock_pin ne ""} {
      lappend launch [get_property $clock_pin arrival_min_rise]
    }
  }
  set target [expr {[tcl::mathfunc::min {*}$launch] - $sram_lead}]

  # The buffer stands 1.5 um out from the pin edge, which faces west
  # on the master and east once mirrored.
  set box [[lindex $terms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst getOrient] in {MY R180}} {
    set x [expr {$x + round(1.5 * $unit)}]
  } else {
    set x [expr {$x - round(1.5 * $unit) - [$buffer_cell getWidth]}]
  }

  # Two microns of wire count as a picosecond of arrival, and the
  # buffer adds about 15 ps.
  set best ""
  set cost 0
  foreach candidate $nets {
    lassign $candidate net net_x net_y arrival
    set miss [expr {abs($arrival + 15.0 - $target) + (abs($net_x - $x) + abs($net_y - $y)) / 2.0 / $unit}]
    if {$best eq "" || $miss < $cost} {
      set best $net
      set best_arrival $arrival
      set cost $miss
    }
  }

  set buffer [odb::dbInst_create $block $buffer_cell sram_clkbuf_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block sram_clk_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $output
  foreach term $terms {
    $term connect $output
  }
  incr index
  puts [format "cts: %s from %s, fast arrival %.0f ps for a target of %.0f ps" $name [$best getName] $best_arrival $target]
}
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------------
# Insertion delay
# ---------------------------------------------------------------------
# Every partition is brought to one mean register latency at the slow
# corner, so that the top can balance all of them on one branch. The
# shortfall is made up by buffers at the root.
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival clk slow]
puts [format "cts: mean register latency %.1f ps" $mean]
if {[info exists ::env(CTS_INSERTION_DELAY)]} {
  # The buffers start 3 um inside the clock pin and are legalized later.
  set port  [$block findBTerm clk]
  set box   [[lindex [$port getBPins] 0] getBBox]
  set die   [$block getDieArea]
  set pin_x [expr {[$box xMin] / double($unit)}]
  set pin_y [expr {[$box yMin] / double($unit)}]
  set x [expr {$pin_x + ($pin_x < [$die xMax] / 2.0 / $unit ? 3.0 : -3.0)}]
  set y [expr {$pin_y + ($pin_y < [$die yMax] / 2.0 / $unit ? 3.0 : -3.0)}]
  set index 0
  while {$mean < $::env(CTS_INSERTION_DELAY) - 5} {
    set root [[$port getNet] getName]
    insert_buffer -net $root -buffer_cell $::env(CTS_ROOT_DELAY_CELL) \
      -buffer_name clkroot_delay_$index -net_name clkroot_delay_net_$index \
      -location [list $x $y]
    incr index
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
  }
  puts [format "cts: %d root delay buffers, mean register latency %.1f ps for a target of %s ps" \
    $index $mean $::env(CTS_INSERTION_DELAY)]
}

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
