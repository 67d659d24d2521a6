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
