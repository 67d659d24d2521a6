# =====================================================================
# eco_ports.tcl
# Input buffers moved to their pins on the routed, repaired level
# =====================================================================

# Runs as flow variant repair after eco_apply.tcl, on its database. An
# input whose only load is a buffer that the placer drew far from the
# pin is driven over the whole wire by the port's weak driver: on the
# fourth-pass tile scan_in[3] reached its buffer, 139 um away beside
# lane 1, after 114.5 ps with a 228 ps slew at the slow corner, and
# flat timing missed setup into the lane by 15.2 ps. Each such buffer
# is moved next to its pin and sized to drive the wire; every other
# cell stays locked, and only the two nets of a moved buffer are routed
# again. Levels that do not set PORT_BUFFER_DISTANCE (um) are left as
# they are.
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
# is run again.
proc route {} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_ports.rpt -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set counts [regexp -all -inline {Number of violations = (\d+)} $log]
      if {![llength $counts]} {
        error "eco_ports: the router reported no violation count"
      }
      if {[lindex $counts end] != 0} {
        error "eco_ports: [lindex $counts end] routing violations left"
      }
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set term [[ord::get_db_block] findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error $message
    }
    puts "eco_ports: no access to $pin, rerouting [[$term getNet] getName] as well"
    global_route -start_incremental
    clear_wires [list [$term getNet]]
    global_route -end_incremental
  }
  error "eco_ports: detailed route failed four times"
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
  set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
  if {$master eq "NULL"} {
    error "eco_ports: no cell $::env(PORT_BUFFER_CELL)"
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
    set x [expr {max([$core xMin], min($px, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($py, [$core yMax] - [$master getHeight]))}]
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

  route

  # Fill of every flavour that the level's repair may use: the detailed
  # placer fills a gap beside an SLVT cell with SLVT fill only (DPL-0050).
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  puts "eco_ports: [llength $moved] input buffers moved, [llength $nets] nets routed again"
}
move_port_buffers
