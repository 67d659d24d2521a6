# =====================================================================
# view_checks.tcl
# On-chip variation in a timing view's input checks
# =====================================================================

# write_timing_model writes nominal delays: the level's timing derates
# (+-5 % in its constraints) are left out. The top derates the view's
# delay arcs itself, but not its setup and hold checks, so every input
# read better at the top than the level's own paths are. On the
# fourth-pass lane the slow view's setup check of scan_in[1] was
# -263.4 ps, the nominal figure, where the derated paths give -235.2;
# the tile's sign-off read +13.7 ps on that input, and flat timing
# -15.2 ps.
#
# Each input's setup and hold check is therefore raised by what the
# derates cost its worst path inside the level: the difference between
# the input's worst slack without and with them, both from an input
# delay of 0 at the port, so that no reference pin's latency counts.

# An input's slack, by edge, is the worst of the paths that start there.
proc input_slacks {inputs} {
  set slacks [dict create]
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {check delay} {setup max hold min} {
        set slack [get_property $port slack_${delay}_$rf]
        if {$slack ne "INF" && abs($slack) < 1e29} {
          dict set slacks $name,$rf,$check $slack
        }
      }
    }
  }
  return $slacks
}

proc derate_checks {lib inputs} {
  foreach port $inputs {
    set_input_delay 0 -clock [get_clocks clk] $port
  }
  set derated [input_slacks $inputs]
  unset_timing_derate
  set nominal [input_slacks $inputs]

  set file [open $lib]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set pin ""
  set check ""
  set edge ""
  set raised 0
  set most(setup) 0.0
  set most(hold) 0.0
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set check [expr {$type eq "setup_rising" ? "setup" : ($type eq "hold_rising" ? "hold" : "")}]
    } elseif {$check ne "" && [regexp {(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
      if {$template ne "scalar"} {
        error "abstract: $pin has a $check check by table ($template); only scalar checks are derated"
      }
    } elseif {$check ne "" && $edge ne "" &&
              [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
      set key $pin,$edge,$check
      if {![dict exists $derated $key] || ![dict exists $nominal $key]} {
        error "abstract: no $check path from $pin ($edge) for its check in the view"
      }
      set cost [expr {[dict get $nominal $key] - [dict get $derated $key]}]
      if {$cost < 0} {
        error "abstract: the derates shorten the $check check of $pin ($edge) by [expr {-$cost}] ps"
      }
      set most($check) [expr {max($most($check), $cost)}]
      set line "$head[format %.5f [expr {$value + $cost}]]$tail"
      set edge ""
      incr raised
    }
    lappend out $line
  }
  set file [open $lib w]
  puts -nonewline $file [join $out \n]
  close $file
  puts [format "abstract: %d checks raised by the derates, at most %.1f ps (setup) and %.1f ps (hold)" \
    $raised $most(setup) $most(hold)]
}

# Every input but the clocks' own ports
proc derate_view_checks {lib} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clocks} {
      lappend inputs $port
    }
  }
  derate_checks $lib $inputs
}
