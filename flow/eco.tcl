# =====================================================================
# eco.tcl
# Timing and slew repair on a routed level
# =====================================================================

# Runs as flow variant repair on the base variant's final database, with
# the parasitics of its sign-off run, and writes the swaps that
# eco_apply.tcl makes on that database.
source $::env(SCRIPTS_DIR)/load.tcl
set source ../$::env(ECO_SOURCE_VARIANT)
load_design $source/6_final.odb $source/6_final.sdc
source $::env(FLOW_DIR)/flavours.tcl
read_missing_flavours

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------
# Parasitics of the sign-off run
# ---------------------------------------------------------------------
read_spef -corner slow $::env(ECO_SIGNOFF_DIR)/parasitics/SS.spef
read_spef -corner fast $::env(ECO_SIGNOFF_DIR)/parasitics/FF.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------
# Threshold-voltage swaps
# ---------------------------------------------------------------------
# A swap between the L and R flavours of a cell keeps its footprint and
# pins, so it needs no new wires. Setup paths take L cells, hold paths R
# cells where their setup slack allows, and slow nets an L driver.
proc flavour {inst to} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name "_ASAP7_75t_$to" other] || $other eq $name} {
    return ""
  }
  set master [[ord::get_db] findMaster $other]
  # a flavour that the kit lacks for this cell is no swap
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

proc swap_flavour {inst to} {
  set master [flavour $inst $to]
  if {$master eq "" || [[$inst getMaster] getName] eq [$master getName]} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc write_swaps {block file} {
  set out [open $file w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters $name] && [dict get $::masters $name] ne [[$inst getMaster] getName]} {
      puts $out [list $name [[$inst getMaster] getName]]
    }
  }
  close $out
}

proc worst_setup_through {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each path's driver cells are read first, as database objects, since a
# name with brackets is escaped in the database and not in the timer;
# then the cells are chosen, then swapped. A swap, and a setup query as well, changes the timer's search
# under the paths that are still to be read, and reading one of them
# then crashed the timer (run third-pass, lane).
proc hold_swaps {margin setup_floor} {
  set block [ord::get_db_block]
  set drivers {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max $margin] {
    set cells {}
    foreach ref [get_property $path points] {
      set pin [get_property $ref pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      lappend cells [list [sta::sta_to_db_inst $cell] $cell]
    }
    lappend drivers $cells
  }
  set chosen [dict create]
  foreach cells $drivers {
    foreach pair $cells {
      lassign $pair inst cell
      if {$inst eq "NULL" || [$inst isBlock] || [flavour $inst R] eq ""} continue
      if {[worst_setup_through $cell] < $setup_floor} continue
      dict set chosen $inst 1
      break
    }
  }
  set swaps 0
  foreach inst [dict keys $chosen] {
    incr swaps [swap_flavour $inst R]
  }
  return $swaps
}

proc worst_hold_through {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A level whose flow settings allow a faster flavour (the tile: SLVT)
# takes it on the setup paths that the L cells leave short. The resizer
# does not offer that flavour here: its cells were marked dont-use when
# the database, which lacks them, was read (flavours.tcl). Every driver
# of a short path is swapped where the hold paths through it keep the
# floor; the drivers are read first, as in hold_swaps.
proc setup_swaps {flavour margin hold_floor} {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $margin] {
    set cells {}
    foreach ref [get_property $path points] {
      set pin [get_property $ref pin]
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      lappend cells [list [sta::sta_to_db_inst $cell] $cell]
    }
    lappend drivers $cells
  }
  set chosen [dict create]
  foreach cells $drivers {
    foreach pair $cells {
      lassign $pair inst cell
      if {$inst eq "NULL" || [$inst isBlock] || [flavour $inst $flavour] eq ""} continue
      if {[worst_hold_through $cell] < $hold_floor} continue
      dict set chosen $inst 1
    }
  }
  set swaps 0
  foreach inst [dict keys $chosen] {
    incr swaps [swap_flavour $inst $flavour]
  }
  return $swaps
}

proc slow_nets {limit} {
  set file [file join $::env(REPORTS_DIR) eco_slew.rpt]
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $file
  set pins {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $report
  return $pins
}

proc slew_swaps {limit {to L}} {
  set block [ord::get_db_block]
  set swaps 0
  foreach pin [slow_nets $limit] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst ne "NULL" && ![$inst isBlock]} {
        incr swaps [swap_flavour $inst $to]
      }
    }
  }
  return $swaps
}

# The swaps are chosen here, where the global router must follow them or
# fail on its first dirty net, and it drops the wires of their nets. They
# are therefore written out and made again on the routed database by
# eco_apply.tcl.
set ::masters [dict create]
foreach inst [$block getInsts] {
  dict set ::masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

set slew_limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_buffering -skip_size_down
puts "eco: [slew_swaps $slew_limit] drivers of slow nets swapped to L"
# Where the level allows SLVT (the tile), drivers of nets still slow go
# one flavour further: on the eighth pass's tile an OR4x1 (L) drove
# _15315_/A2 across lane 3, 63 um away, and sign-off read 0.3205 ns at
# SS (limit 0.32). The hold rounds below check the paths through them.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] ne "NULL"} {
  puts "eco: [slew_swaps $slew_limit SL] drivers of slow nets swapped to SL"
}
# ---------------------------------------------------------------------
# Port register skew
# ---------------------------------------------------------------------
# Sign-off holds every register on a port path within a bound of those
# registers' mean clock arrival (the tile: 50 ps). On the ninth pass's
# tile the branch below clkbuf_2_0_0_clk_regs (BUFx8, 35 fF, 64.7 ps of
# slew at SS) reached u_result.out_status_reg 57.8 ps after the mean. A
# level that sets ECO_PORT_SKEW_BOUND (ps) has each port register later
# than the mean by more than that clocked earlier: the lowest buffer or
# inverter on its clock path that is still of a slower flavour, and whose port
# registers below it are all later than the mean, goes to the fastest
# flavour that the level allows, one buffer a register a round. The swaps
# keep footprints and wires; the setup and hold rounds below check the
# paths through the registers that move.
proc port_registers {} {
  # Sign-off holds scan_en low in the func mode, where the check is made
  # (the func constraints' case analysis); the flow's constraints leave
  # it free, and its fan-out is every register.
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} { lappend inputs $port }
  }
  set pins [concat \
    [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set registers [dict create]
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst isBlock]} continue
    if {![regexp {^(S?DF|DHL|DLL)} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    dict set registers $inst $clock
  }
  return $registers
}

# The cell that drives an instance's clock input, and its own clock
# input: a clock gate's CLK, a buffer's or inverter's only input.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      set input [$inst findITerm CLK]
      if {$input eq "NULL"} {
        set input ""
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} { set input $pin }
        }
      }
      return [list $inst $input]
    }
  }
  return ""
}

proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc port_skew_swaps {bound to} {
  set registers [port_registers]
  set arrival [dict create]
  set sum 0.0
  dict for {inst clock} $registers {
    set time [clock_arrival $clock]
    dict set arrival $inst $time
    set sum [expr {$sum + $time}]
  }
  set count [dict size $registers]
  if {$count == 0} { return [list 0 0 0 0.0] }
  # arrivals in the libraries' time unit (ps), at the slow corner
  set mean [expr {$sum / $count}]
  # Each buffer on a port register's clock path, with the port registers
  # below it
  set below [dict create]
  set paths [dict create]
  dict for {inst clock} $registers {
    set path {}
    set pin $clock
    for {set hop 0} {$hop < 64} {incr hop} {
      set driver [clock_driver $pin]
      if {$driver eq ""} break
      lassign $driver cell input
      if {[$cell isBlock] || $input eq ""} break
      lappend path $cell
      dict lappend below $cell $inst
      set pin $input
    }
    dict set paths $inst $path
  }
  set late 0
  set worst 0.0
  set chosen [dict create]
  dict for {inst time} $arrival {
    set skew [expr {$time - $mean}]
    set worst [expr {max($worst, abs($skew))}]
    if {$skew <= $bound} continue
    incr late
    foreach cell [dict get $paths $inst] {
      if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]] || [flavour $cell $to] eq ""} continue
      set all_late 1
      foreach other [dict get $below $cell] {
        if {[dict get $arrival $other] <= $mean} { set all_late 0; break }
      }
      if {!$all_late} continue
      dict set chosen $cell 1
      break
    }
  }
  set swaps 0
  foreach cell [dict keys $chosen] {
    incr swaps [swap_flavour $cell $to]
  }
  return [list $count $late $swaps $worst]
}

if {[info exists ::env(ECO_PORT_SKEW_BOUND)] && $::env(ECO_PORT_SKEW_BOUND) ne ""} {
  set fastest [expr {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] ne "NULL" ? "SL" : "L"}]
  for {set round 0} {$round < 6} {incr round} {
    lassign [port_skew_swaps $::env(ECO_PORT_SKEW_BOUND) $fastest] count late swaps worst
    puts [format "eco: port skew round %d, %d port registers, worst %.1f ps from the mean, %d over %s ps, %d clock buffers swapped to %s" \
      $round $count $worst $late $::env(ECO_PORT_SKEW_BOUND) $swaps $fastest]
    if {$swaps == 0} break
  }
}

if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] ne "NULL"} {
  for {set round 0} {$round < 4} {incr round} {
    set swaps [setup_swaps SL $::env(ECO_SETUP_MARGIN) 15]
    puts "eco: setup round $round, $swaps drivers swapped to SL"
    # A timing report after each round: without one the tile's final
    # report after the hold rounds read -1401 ps, with one +4.7 ps.
    report_worst_slack -max -digits 1
    if {$swaps == 0} break
  }
}
# Each round slows one more cell of every path still short, up to six
# rounds: two rounds left the third-pass lane 0.2 ps short. A cell is
# slowed only where every setup path through it keeps 20 ps, about three
# times what an R swap costs; at 30 ps the stream's scan path from
# key_words[537]_reg, 0.12 ps short, had no cell left to slow.
for {set round 0} {$round < 6} {incr round} {
  set swaps [hold_swaps $::env(ECO_HOLD_MARGIN) 20]
  puts "eco: hold round $round, $swaps paths slowed by an R cell"
  report_worst_slack -min -digits 1
  if {$swaps == 0} break
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set setup_left [expr {[sta::worst_slack_cmd max] < 0}]
set hold_left  [expr {[sta::worst_slack_cmd min] < 0}]
set slew_left  [llength [slow_nets 320]]
puts "eco: after swaps, setup [expr {$setup_left ? "missed" : "met"}],\
  hold [expr {$hold_left ? "missed" : "met"}], $slew_left slow nets"

# Repairs that add or resize cells are not made here. On a routed
# database the resizer could not build its wire trees (RSZ-0074), and the
# detailed router checked the whole block again for 30 nets, with 589
# violations open after 40 minutes. What the swaps leave is reported.
if {$setup_left || $hold_left || $slew_left} {
  puts "eco: WARNING misses remain that need new cells"
}

write_swaps $block $::env(RESULTS_DIR)/swaps.txt
