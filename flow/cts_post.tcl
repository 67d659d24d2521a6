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
# Clock slew
# ---------------------------------------------------------------------
# Sign-off holds every clock pin to 60 ps at the typical corner. The
# builder left some leaf nets slower than that: the result buffer's
# gated banks reached 84.6 ps and the stream's normalizer leaves 71.9 ps
# (runs tile-closure and stream-closure). Below each of the result
# buffer's clock gates, the builder's last level drives four to eight
# flops spread over 60 to 75 um of the bank's column, and it builds no
# sink clusters there. The drivers' output slews are 1.45 to 1.6 times as
# long at the slow corner as at the typical one, and the extracted wires
# added more: with a bound of 75 ps at the slow corner on placement
# parasitics, one lane leaf read 66.4 ps here and 60.35 ps typical at
# sign-off (run third-pass, limit 60). A net whose slowest clock pin
# exceeds 60 ps at the slow corner is therefore mended, for up to four
# rounds: a buffer whose net spans more than
# 25 um is cloned, the clone driving the half of the sinks farther from
# it from beside them, so that the tree keeps its depth; any other
# driver, a buffer or a clock gate, goes one size up. New and resized
# cells are legalized below.
proc clock_sink_slews {} {
  set slews [dict create]
  set gates [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"]
  set pins [concat [all_registers -clock_pins] [get_pins -quiet -of $gates -filter "name==CLK"]]
  foreach pin $pins {
    set net [get_nets -quiet -of $pin]
    if {$net eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {![dict exists $slews $db_net] || $slew > [dict get $slews $db_net]} {
      dict set slews $db_net $slew
    }
  }
  return $slews
}

# Splits a buffer's net: a clone of the buffer on the same input drives
# the half of the sinks farther from the buffer along the net's longer
# side, and stands at their centre.
proc clone_clock_driver {block inst net index} {
  set box [$net getTermBBox]
  set vertical [expr {[$box dy] > [$box dx]}]
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set pin_box [$term getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    lappend sinks [list $term $x $y]
  }
  lassign [$inst getLocation] drive_x drive_y
  set axis [expr {$vertical ? 2 : 1}]
  set origin [expr {$vertical ? $drive_y : $drive_x}]
  set sinks [lsort -real -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set low  [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set low_mid  [expr {[lindex $low 0 $axis] + [lindex $low end $axis]}]
  set high_mid [expr {[lindex $high 0 $axis] + [lindex $high end $axis]}]
  set far [expr {abs($low_mid - 2 * $origin) > abs($high_mid - 2 * $origin) ? $low : $high}]
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set name "clkclone_$index"
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isOutputSignal]} {
      [$clone findITerm $pin] connect $output
    } elseif {[$term getNet] ne "NULL"} {
      [$clone findITerm $pin] connect [$term getNet]
    }
  }
  foreach sink $far {
    set term [lindex $sink 0]
    $term disconnect
    $term connect $output
  }
}

# A level may mend to a lower bound (CTS_CLOCK_SLEW_BOUND, ps at the slow
# corner on placement parasitics): the tile's routed result buffer
# leaves read 78.3 ps at the typical corner on sign-off's parasitics
# after mending to 60 ps here (run seventh-pass).
set clock_slew_limit 60.0
if {[info exists ::env(CTS_CLOCK_SLEW_BOUND)] && $::env(CTS_CLOCK_SLEW_BOUND) ne ""} {
  set clock_slew_limit $::env(CTS_CLOCK_SLEW_BOUND)
}
set clock_clone_span [expr {round(25.0 * $unit)}]
# A level may also split every buffer-driven net that spans more than
# CTS_CLOCK_SPAN_BOUND um, whatever its estimated slew: at the tile one
# BUFx8 leaf of a gated bank drove three flops 69 um apart down the
# channel west of lane 3, under 60 ps here and 78.3 ps at the typical
# corner once routed (run seventh-pass).
set clock_span_bound 0
if {[info exists ::env(CTS_CLOCK_SPAN_BOUND)] && $::env(CTS_CLOCK_SPAN_BOUND) ne ""} {
  set clock_span_bound [expr {round($::env(CTS_CLOCK_SPAN_BOUND) * $unit)}]
}
set ladders {
  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}
set clones 0
for {set round 0} {$round < 4} {incr round} {
  set resized 0
  set cloned 0
  set over 0
  set worst 0.0
  dict for {net slew} [clock_sink_slews] {
    if {$slew > $worst} { set worst $slew }
    set box [$net getTermBBox]
    set span [expr {max([$box dx], [$box dy])}]
    set long [expr {$clock_span_bound > 0 && $span > $clock_span_bound && [llength [$net getITerms]] > 2}]
    if {$slew <= $clock_slew_limit && !$long} continue
    incr over
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && $span > $clock_clone_span && [llength [$net getITerms]] > 2} {
        clone_clock_driver $block $inst $net $clones
        incr clones
        incr cloned
        continue
      }
      # A net that is only too long keeps a driver other than a buffer
      if {$slew <= $clock_slew_limit} continue
      foreach ladder $ladders {
        set step [lsearch -exact $ladder $master]
        if {$step >= 0 && $step < [llength $ladder] - 1} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
          incr resized
        }
      }
    }
  }
  puts [format "cts: clock slew round %d, worst %.1f ps at the slow corner, %d nets over %.0f ps or %.0f um, %d drivers cloned, %d resized" \
    $round $worst $over $clock_slew_limit [expr {double($clock_span_bound) / $unit}] $cloned $resized]
  if {$resized + $cloned == 0} break
  estimate_parasitics -placement
}

# ---------------------------------------------------------------------
# Timing repair on the built tree
# ---------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints find once the tree exists.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
repair_timing_helper

# At the tile, the first repair stopped with 683 hold endpoints left
# (RSZ-0064, worst -59 ps at the kv input registers, which the tree
# clocks 56 ps after the register at mean arrival that the port budgets
# refer to); a second hold repair on the same database met them all with
# 856 buffers. Global route's repair, which reroutes after every buffer,
# had added 14 buffers in 23 minutes at that point. A level that sets
# CTS_HOLD_SECOND_PASS repairs hold once more here.
if {[env_var_equals CTS_HOLD_SECOND_PASS 1]} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60 -verbose
}
detailed_placement
check_placement -verbose
