# =====================================================================
# eco_ports.tcl
# Input buffers moved to their pins on the routed, repaired level
# =====================================================================

# Runs as flow variant repair after eco_apply.tcl, on its database. An
# input whose only load is a buffer that the placer drew far from the
# pin is driven over the whole wire by the port's weak driver: on the
# fourth-pass tile scan_in[3] reached its buffer, 139 um away beside
# lane 1, after 114.5 ps with a 228 ps slew at the slow corner, and
# flat timing missed setup into the lane by 15.2 ps. Each buffer further
# than PORT_BUFFER_DISTANCE (um) from its pin is moved towards it, to
# PORT_BUFFER_REACH um from the pin (next to it when unset), and sized
# to PORT_BUFFER_CELL to drive the rest of the wire; every other cell
# stays locked, and only the two nets of a moved buffer are routed
# again. Levels that do not set PORT_BUFFER_DISTANCE are left as they
# are.
source $::env(SCRIPTS_DIR)/load.tcl

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clear_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The router can stop on a pin that it finds no access to, on a net
# that was not touched. That net then loses its wires too and the route
# is run again. Violations left after a route are handled the same way:
# the nets that the router's report names lose their wires and are
# routed again (the sixth-pass tile kept one M2 spacing violation
# between a moved buffer's net and a lane's pin); clock nets and the
# nets of violations that the database had before are left alone.
# Returns 0 when no more violations are left than the database had, else
# the number left after the last attempt.
proc drc_nets {file} {
  set block [ord::get_db_block]
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {![regexp {srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      regsub {^net:} $source {} name
      if {[string match *:* $name]} continue
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend nets $net
      }
    }
  }
  close $report
  return [lsort -unique $nets]
}

# Violations that the routed database already had before this stage
# (the source variant's last route report): the sixth- and seventh-pass
# stream kept two M6 spacings between its clock and two east-edge pins
# after 64 iterations. The stage is held to leave no more than these.
proc source_violations {} {
  set file [file join [file dirname $::env(REPORTS_DIR)] $::env(ECO_SOURCE_VARIANT) 5_route_drc.rpt]
  if {![file exists $file]} {
    error "eco_ports: no route report $file"
  }
  set report [open $file]
  set text [read $report]
  close $report
  return [list [regexp -all {violation type:} $text] [drc_nets $file]]
}

proc reroute {nets} {
  global_route -start_incremental
  clear_wires $nets
  global_route -end_incremental
}

proc route {routed} {
  set drc $::env(REPORTS_DIR)/5_route_drc_ports.rpt
  lassign [source_violations] before known
  puts "eco_ports: the routed database had $before routing violations at the end of its route"
  set iterations 20
  if {[info exists ::env(PORT_BUFFER_ROUTE_ITERATIONS)] && $::env(PORT_BUFFER_ROUTE_ITERATIONS) ne ""} {
    set iterations $::env(PORT_BUFFER_ROUTE_ITERATIONS)
  }
  set left -1
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    file delete -force $drc
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc -droute_end_iter $iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set counts [regexp -all -inline {Number of violations = (\d+)} $log]
      if {![llength $counts]} {
        error "eco_ports: the router reported no violation count"
      }
      set left [lindex $counts end]
      if {$left <= $before} {
        return 0
      }
      # The router checks the whole block again, and on a database read
      # back it finds violations that its own route had not reported
      # (the seventh-pass stream: 2 at the end of its route, 598 in
      # drt::check_drc of its final database, before and after the
      # repair's swaps alike, 398 of them M2 and M3 end-of-line
      # keep-outs; sign-off's deck passed that database). With
      # PORT_BUFFER_ACCEPT_ROUTED = 1 the moves stand when no violation
      # left names a net that this stage routed; the rest is sign-off's
      # DRC's to judge, and the count is printed and kept in the status.
      set named [drc_nets $drc]
      set own {}
      foreach net $routed {
        if {[lsearch -exact $named $net] >= 0} {
          lappend own [$net getName]
        }
      }
      if {[info exists ::env(PORT_BUFFER_ACCEPT_ROUTED)] && $::env(PORT_BUFFER_ACCEPT_ROUTED) eq "1" && ![llength $own]} {
        puts "eco_ports: $left routing violations left, none on the [llength $routed] nets routed here"
        set ::violations_elsewhere $left
        return 0
      }
      set nets {}
      foreach net [drc_nets $drc] {
        if {[lsearch -exact $known $net] < 0} {
          lappend nets $net
        }
      }
      if {![llength $nets] || [llength $nets] > 20} {
        puts "eco_ports: $left routing violations left, on [llength $nets] named nets"
        return $left
      }
      puts "eco_ports: $left routing violations left, rerouting [join [lmap n $nets {$n getName}] {, }]"
      reroute $nets
      lappend routed {*}$nets
      continue
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set term [[ord::get_db_block] findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error $message
    }
    puts "eco_ports: no access to $pin, rerouting [[$term getNet] getName] as well"
    reroute [list [$term getNet]]
    lappend routed [$term getNet]
  }
  return $left
}

# The stage's work, in a procedure so that a level with nothing to move
# can leave it early: openroad runs this file as a script, in which a
# return outside a procedure is an error.
proc move_port_buffers {} {
  if {![info exists ::env(PORT_BUFFER_DISTANCE)] || $::env(PORT_BUFFER_DISTANCE) eq ""} {
    puts "eco_ports: no PORT_BUFFER_DISTANCE, nothing to move"
    return
  }
  load_design 6_1_fill.odb 6_1_fill.sdc
  source $::env(FLOW_DIR)/flavours.tcl
  read_missing_flavours
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$::env(PORT_BUFFER_DISTANCE) * $units}]
  set reach 0
  if {[info exists ::env(PORT_BUFFER_REACH)] && $::env(PORT_BUFFER_REACH) ne ""} {
    set reach [expr {$::env(PORT_BUFFER_REACH) * $units}]
  }
  set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
  if {$master eq "NULL"} {
    error "eco_ports: no cell $::env(PORT_BUFFER_CELL)"
  }

  # With PORT_BUFFER_OVER_SLEW = 1 only buffers whose input eco.tcl
  # found over the slew limit on sign-off's parasitics, after its swaps,
  # are moved (its report eco_slew.rpt, in this variant's reports).
  set over_slew {}
  set slew_only [expr {[info exists ::env(PORT_BUFFER_OVER_SLEW)] && $::env(PORT_BUFFER_OVER_SLEW) eq "1"}]
  if {$slew_only} {
    set file [file join $::env(REPORTS_DIR) eco_slew.rpt]
    if {![file exists $file]} {
      error "eco_ports: PORT_BUFFER_OVER_SLEW set and no slew report $file"
    }
    set report [open $file]
    foreach line [split [read $report] "\n"] {
      if {[regexp {^(\S+)/A\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} {
        lappend over_slew $name
      }
    }
    close $report
    puts "eco_ports: buffers with an input over the slew limit: [llength $over_slew] ([join $over_slew {, }])"
  }

  # ---------------------------------------------------------------------
  # Far input buffers
  # ---------------------------------------------------------------------
  set moves {}
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {$slew_only && [lsearch -exact $over_slew [$inst getName]] < 0} continue
    lassign [centre [$port getBBox]] px py
    lassign [centre [$inst getBBox]] ix iy
    set distance [expr {abs($ix - $px) + abs($iy - $py)}]
    if {$distance <= $limit} continue
    lappend moves [list $port $inst $px $py $distance]
  }
  if {![llength $moves]} {
    puts "eco_ports: no input buffer further than $::env(PORT_BUFFER_DISTANCE) um from its pin"
    return
  }

  # ---------------------------------------------------------------------
  # Moves, with every other cell locked
  # ---------------------------------------------------------------------
  source $::env(FASTROUTE_TCL)
  remove_fillers
  global_route -start_incremental

  set core [$block getCoreArea]
  set moved {}
  set nets {}
  foreach move $moves {
    lassign $move port inst px py distance
    lassign [centre [$inst getBBox]] ix iy
    set share [expr {min(1.0, double($reach) / $distance)}]
    set tx [expr {round($px + ($ix - $px) * $share)}]
    set ty [expr {round($py + ($iy - $py) * $share)}]
    set x [expr {max([$core xMin], min($tx, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($ty, [$core yMax] - [$master getHeight]))}]
    puts [format "eco_ports: %s, %s (%s) %.1f um from its pin, to (%.3f, %.3f) as %s" \
      [$port getName] [$inst getName] [[$inst getMaster] getName] [expr {double($distance) / $units}] \
      [expr {double($x) / $units}] [expr {double($y) / $units}] [$master getName]]
    $inst swapMaster $master
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend moved $inst
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$term getNet]
      }
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $moved {
    lassign [centre [$inst getBBox]] x y
    puts [format "eco_ports: %s placed at (%.3f, %.3f)" [$inst getName] \
      [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  global_route -end_incremental

  # ---------------------------------------------------------------------
  # Routing of the moved buffers' nets
  # ---------------------------------------------------------------------
  clear_wires $nets

  set ::violations_elsewhere 0
  set left [route $nets]
  set status [open $::env(RESULTS_DIR)/eco_ports.status w]
  if {$left != 0} {
    # The moves are dropped rather than left half-routed: the level keeps
    # the database of eco_apply.tcl, sign-off judges it as it is, and the
    # status file and this warning say so.
    puts "eco_ports: WARNING $left routing violations left after the moves; moves dropped, database unchanged"
    puts $status "dropped: [llength $moved] moves, $left routing violations left"
    close $status
    return
  }
  puts $status "moved: [llength $moved] input buffers, [llength $nets] nets routed again"
  if {$::violations_elsewhere} {
    puts $status "router's violations left on nets not routed here: $::violations_elsewhere"
  }
  close $status

  # Fill of every flavour that the level's repair may use: the detailed
  # placer fills a gap beside an SLVT cell with SLVT fill only (DPL-0050).
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco_ports: [llength $moved] input buffers moved, [llength $nets] nets routed again"
}
move_port_buffers
