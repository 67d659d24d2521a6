# =====================================================================
# global_place_post.tcl
# Hold buffer strips released, timing at global placement
# =====================================================================

# ---------------------------------------------------------------------
# Hold buffer strips
# ---------------------------------------------------------------------
# The strips beside the macros' pins held global placement at half
# density. Legalization would read them as hard blockages, so they go
# once the cells have spread.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# ---------------------------------------------------------------------
# Far input buffers
# ---------------------------------------------------------------------
# The port's driver in the constraints drives the wire from the pin to
# the input buffer, which nothing downstream can repair. Global
# placement draws a buffer to its loads: on the stream, dr3_data[227]'s
# stood 95 um from its east-edge pin and read 0.3208 ns at the slow
# corner (limit 0.32, runs sixth-pass and seventh-pass), and moves of
# such buffers on the routed database did not route. A level that sets
# PORT_BUFFER_HOLD (um) therefore has each input buffer that stands
# further than that from its pin (Manhattan, centre to centre) put
# PORT_BUFFER_HOLD_REACH um from it on the straight line towards where
# it stood, clear of macros; legalization and the resizer's repair of
# the buffer's own net follow in the next stages.
proc hold_port_buffers {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$::env(PORT_BUFFER_HOLD) * $units}]
  set reach [expr {$::env(PORT_BUFFER_HOLD_REACH) * $units}]
  set core  [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set step [expr {2 * $units}]
  set held 0
  set farthest 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set pbox [$port getBBox]
    set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
    set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    set ibox [$inst getBBox]
    set w [$ibox getDX]
    set h [$ibox getDY]
    set ix [expr {[$ibox xMin] + $w / 2}]
    set iy [expr {[$ibox yMin] + $h / 2}]
    set distance [expr {abs($ix - $px) + abs($iy - $py)}]
    if {$distance <= $limit} continue
    set farthest [expr {max($farthest, $distance)}]
    # From the reach towards the pin until the cell is clear of macros
    set share [expr {double($reach) / $distance}]
    set shrink [expr {double($step) / $distance}]
    while {1} {
      set x [expr {round($px + ($ix - $px) * $share - $w / 2)}]
      set y [expr {round($py + ($iy - $py) * $share - $h / 2)}]
      set x [expr {max([$core xMin], min($x, [$core xMax] - $w))}]
      set y [expr {max([$core yMin], min($y, [$core yMax] - $h))}]
      set clear 1
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x + $w > $x0 && $x < $x1 && $y + $h > $y0 && $y < $y1} {
          set clear 0
          break
        }
      }
      if {$clear || $share <= 0} break
      set share [expr {max(0.0, $share - $shrink)}]
    }
    $inst setLocation $x $y
    incr held
  }
  puts [format "place: %d input buffers further than %s um from their pins put %s um from them (farthest %.1f um)" \
    $held $::env(PORT_BUFFER_HOLD) $::env(PORT_BUFFER_HOLD_REACH) [expr {double($farthest) / $units}]]
}
if {[info exists ::env(PORT_BUFFER_HOLD)] && $::env(PORT_BUFFER_HOLD) ne ""} {
  hold_port_buffers
}

# ---------------------------------------------------------------------
# Input buffers that feed a partition
# ---------------------------------------------------------------------
# A partition's timing view checks each input with a single setup and
# hold value, made with the input driven straight at its pin (the
# driving cell is left out of the view's constraints, flow/abstract.tcl),
# so the slew that the top's wire gives the pin is not in the check. On
# the eighth-pass tile scan_in[3]'s BUFx2 drove 21.5 fF of wire to lane
# 1's pin: 188.7 ps of slew there, and the lane's first hold buffer took
# 98.9 ps instead of about 30. The tile's sign-off read +42.0 ps on the
# path, flat timing -2.2 ps. A BUFx6f in the input buffer's place still
# left 140 ps at placement, and 320 ps at lane 0's pin 210 um away. A
# level that sets PORT_BUFFER_FEED (um) therefore has every partition
# pin that an input port drives through buffers, the last of them further
# than that away (Manhattan, buffer centre to pin centre), driven by a
# buffer of its own, of the cell
# PORT_BUFFER_FEED_CELL, put just outside the partition's edge at the
# pin; the top's timing takes the long wire before it, and the pin gets
# the drive that the partition's constraints assume. Legalization and
# the resizer's repair follow in the next stages.
proc buffer_partition_feeds {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$::env(PORT_BUFFER_FEED) * $units}]
  set gap [expr {$units / 2}]
  set master [[ord::get_db] findMaster $::env(PORT_BUFFER_FEED_CELL)]
  if {$master eq "NULL"} {
    error "place: no cell $::env(PORT_BUFFER_FEED_CELL)"
  }
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL}} continue
    if {[$mterm getIoType] eq "INPUT"} { set input [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { set output [$mterm getName] }
  }
  set w [$master getWidth]
  set h [$master getHeight]
  set added 0
  set farthest 0
  foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} continue
    foreach iterm [$partition getITerms] {
      if {![$iterm isInputSignal]} continue
      set out [$iterm getNet]
      if {$out eq "NULL" || [$out getSigType] in {POWER GROUND CLOCK}} continue
      # The pin's driver, and whether a chain of buffers leads to it from
      # an input port (timing-driven global placement may have put a
      # buffer of its own after the port's)
      set inst ""
      foreach other [$out getITerms] {
        if {[$other isOutputSignal]} { set inst [$other getInst] }
      }
      if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} continue
      set from_port 0
      set step $inst
      for {set hop 0} {$hop < 8} {incr hop} {
        set before ""
        foreach other [$step getITerms] {
          if {[$other isInputSignal]} { set before [$other getNet] }
        }
        if {$before eq "" || $before eq "NULL"} break
        foreach bterm [$before getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} { set from_port 1 }
        }
        if {$from_port} break
        set next ""
        foreach other [$before getITerms] {
          if {[$other isOutputSignal]} { set next [$other getInst] }
        }
        if {$next eq "" || ![string match BUF* [[$next getMaster] getName]]} break
        set step $next
      }
      if {!$from_port} continue
      set ibox [$inst getBBox]
      set ix [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
      set iy [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
      set pbox [$iterm getBBox]
      set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
      set py [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
      set distance [expr {abs($ix - $px) + abs($iy - $py)}]
      if {$distance <= $limit} continue
      set farthest [expr {max($farthest, $distance)}]
      # Just outside the partition's edge nearest the pin
      set box [$partition getBBox]
      set side [lsort -real -index 1 [list \
        [list west  [expr {$px - [$box xMin]}]] [list east  [expr {[$box xMax] - $px}]] \
        [list south [expr {$py - [$box yMin]}]] [list north [expr {[$box yMax] - $py}]]]]
      switch [lindex $side 0 0] {
        west  { set x [expr {[$box xMin] - $gap - $w}]; set y [expr {$py - $h / 2}] }
        east  { set x [expr {[$box xMax] + $gap}];      set y [expr {$py - $h / 2}] }
        south { set x [expr {$px - $w / 2}];            set y [expr {[$box yMin] - $gap - $h}] }
        north { set x [expr {$px - $w / 2}];            set y [expr {[$box yMax] + $gap}] }
      }
      set name [string map {[ _ ] _ / _ . _} "feed_[$partition getName]_[[$iterm getMTerm] getName]"]
      set feed [odb::dbInst_create $block $master $name]
      set wire [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $wire
      [$feed findITerm $input] connect $out
      [$feed findITerm $output] connect $wire
      $feed setLocation [expr {round($x)}] [expr {round($y)}]
      $feed setPlacementStatus PLACED
      incr added
    }
  }
  puts [format "place: %d partition pins driven from an input port by a buffer further than %s um away given a %s at the pin (farthest %.1f um)" \
    $added $::env(PORT_BUFFER_FEED) [$master getName] [expr {double($farthest) / $units}]]
}
if {[info exists ::env(PORT_BUFFER_FEED)] && $::env(PORT_BUFFER_FEED) ne ""} {
  buffer_partition_feeds
}

# ---------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------
if {[llength [get_nets -quiet scan_en]]} {
  unset_dont_touch [get_nets scan_en]
}

# ---------------------------------------------------------------------
# Timing report
# ---------------------------------------------------------------------
# Scan flops and clock gates are in, with derates and uncertainty from
# the constraints. The clock is still ideal.
set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
tee -file $report {report_tns -max -digits 1}
tee -append -file $report {report_wns -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_checks -path_delay max -scenes slow -group_path_count 20 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 1}
tee -append -file $report {report_checks -path_delay min -scenes fast -group_path_count 5 \
  -endpoint_path_count 1 -digits 1}
