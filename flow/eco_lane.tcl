# =====================================================================
# eco_lane.tcl
# Sliding-window ECO of the routed lane
# =====================================================================

# Runs as FLOW_VARIANT eco on the frozen lane's final database and
# writes 6_1_fill.odb for the flow's final report and GDS. Registers
# and nets are found by their names in the frozen netlist, so the stage
# serves any rebuild of the frozen lane.
source $::env(SCRIPTS_DIR)/load.tcl
set start $::env(ECO_LAYOUT_START)
foreach constraints {6_final.sdc 6_1_fill.sdc} {
  if {[file exists $::env(RESULTS_DIR)/$start/$constraints]} break
}
load_design $start/6_final.odb $start/$constraints

set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set eco_cells {}
set eco_nets  {}
set eco_start [clock seconds]

proc elapsed {step} {
  puts [format "eco: %-28s %5.1f min" $step [expr {([clock seconds] - $::eco_start) / 60.0}]]
}

# ---------------------------------------------------------------------
# Names and cells
# ---------------------------------------------------------------------
proc bit {name index} {
  return "$name\\\[$index\\\]"
}

proc negated {signal} {
  if {[regexp {^(.*)(\\\[\d+\\\])$} $signal -> base index]} {
    return "${base}_n$index"
  }
  return "${signal}_n"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the frozen lane"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  error "eco: [$inst getName] has no output"
}

proc new_cell {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no cell $master in the kit"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      error "eco: $master is on the flow's dont-use list"
    }
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  lappend ::eco_cells $inst
  return $inst
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $net
  return $net
}

# A gate named after the signal that it drives: gate MASTER SIGNAL PIN NET ...
proc gate {master signal args} {
  set inst [new_cell $master ${signal}_gate]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  set net [new_net $signal]
  [output_term $inst] connect $net
  return $net
}

# New registers are plain flops, left off the scan chains, so that the
# chains, their order by clock leaf and their hold buffers stay frozen.
proc flop {signal clock data {master DFFHQNx1_ASAP7_75t_L}} {
  set inst [new_cell $master ${signal}_reg]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $data
  set net [new_net [negated $signal]]
  [$inst findITerm QN] connect $net
  return $net
}

# ---------------------------------------------------------------------
# Signals of the frozen netlist
# ---------------------------------------------------------------------
# A register's value is found on its QN net, inverted, and on the
# buffers and inverters behind it. Each request takes the copy nearest
# to where it is used, and an inverter is added only where no copy of
# the wanted polarity exists.
proc copies {net polarity} {
  set found [list [list $net $polarity]]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    set next [[output_term $inst] getNet]
    if {$next eq "NULL"} continue
    set flip [string match INV* $master]
    lappend found {*}[copies $next [expr {$flip ? 1 - $polarity : $polarity}]]
  }
  return $found
}

proc driver_location {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [[$term getInst] getLocation] }
  }
  return {0 0}
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A net that drives an output port, or the port's buffer, is left to
# the port: a load added there costs the port path its budget, which the
# fourth pass saw as -0.6 ps at scan_out[1], whose last scan flop holds
# a window bit.
proc drives_port {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set next [[output_term $inst] getNet]
    if {$next ne "NULL" && [llength [$next getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc nearest {candidates polarity near {ports 0}} {
  set best ""
  foreach candidate $candidates {
    lassign $candidate net sense
    if {$sense != $polarity} continue
    if {!$ports && [drives_port $net]} continue
    set length [distance [driver_location $net] $near]
    if {$best eq "" || $length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  return $best
}

proc inverter {signal source} {
  set inst [new_cell INVx1_ASAP7_75t_R ${signal}_inv]
  [$inst findITerm A] connect $source
  set net [new_net $signal]
  [$inst findITerm Y] connect $net
  return $net
}

# The source of a named net, back through buffers and inverters
proc source_of {net polarity} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    set master [[[$term getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set flip [string match INV* $master]
      return [source_of [pin_net [$term getInst] A] [expr {$flip ? 1 - $polarity : $polarity}]]
    }
  }
  return [list $net $polarity]
}

# signal NAMES POLARITY NEAR: 1 for the register's value, 0 for its
# complement. Synthesis merges registers that hold the same value and
# keeps one of their names, so a signal may be given by all of them.
proc signal {names polarity near} {
  if {[info exists ::inverted($names,$polarity)]} {
    return $::inverted($names,$polarity)
  }
  set found {}
  foreach name $names {
    set register [$::block findInst ${name}_reg]
    if {$register ne "NULL"} {
      set found [copies [pin_net $register QN] 0]
      break
    }
  }
  foreach name $names {
    set named [$::block findNet $name]
    if {$found eq "" && $named ne "NULL"} {
      set found [copies {*}[source_of $named 1]]
    }
  }
  if {$found eq ""} {
    error "eco: no register or net is named [join $names { or }]"
  }
  set net [nearest $found $polarity $near]
  if {$net ne ""} {
    return $net
  }
  set source [nearest $found [expr {1 - $polarity}] $near]
  if {$source eq ""} {
    set source [nearest $found [expr {1 - $polarity}] $near 1]
  }
  set first [lindex $names 0]
  set net [inverter [expr {$polarity ? $first : [negated $first]}] $source]
  set ::inverted($names,$polarity) $net
  return $net
}

proc location {name} {
  set register [$::block findInst ${name}_reg]
  if {$register ne "NULL"} {
    return [$register getLocation]
  }
  return [driver_location [lindex [source_of [$::block findNet $name] 1] 0]]
}

# ---------------------------------------------------------------------
# Fan-out cones
# ---------------------------------------------------------------------
# Registers, clock gates and macros end a cone. The cone of a pin is
# the set of their input pins that it reaches.
proc endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "BLOCK" || [regexp {^(SDF|DFF|ICG)} [$master getName]]}]
}

proc cone {net} {
  set key [$net getName]
  if {[info exists ::cones($key)]} {
    return $::cones($key)
  }
  set ::cones($key) {}
  set ends {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lappend ends {*}[pin_cone $term]
  }
  foreach port [$net getBTerms] {
    lappend ends "port:[$port getName]"
  }
  set ::cones($key) [lsort -unique $ends]
  return $::cones($key)
}

proc pin_cone {term} {
  set inst [$term getInst]
  if {[endpoint $inst]} {
    return [list [$term getName]]
  }
  set ends {}
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      lappend ends {*}[cone [$other getNet]]
    }
  }
  return $ends
}

proc inside {ends patterns} {
  set count 0
  foreach end $ends {
    foreach pattern $patterns {
      if {[string match $pattern $end]} {
        incr count
        break
      }
    }
  }
  return $count
}

# Input pins behind a register whose cones end only on the given
# register inputs, with the polarity in which they see the register.
# Buffers and inverters whose cone is mixed are followed; any other
# gate with a mixed cone stops the stage, since it would need a clone.
proc changed_loads {net polarity patterns} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set ends [pin_cone $term]
    set hits [inside $ends $patterns]
    if {$hits == 0} continue
    if {$hits == [llength $ends]} {
      lappend loads [list $term $polarity]
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "eco: [$term getName] reaches kept and changed registers alike"
    }
    set flip [string match INV* $master]
    lappend loads {*}[changed_loads [[output_term $inst] getNet] [expr {$flip ? 1 - $polarity : $polarity}] $patterns]
  }
  return $loads
}

proc move_loads {loads positive negative} {
  foreach load $loads {
    lassign $load term polarity
    $term disconnect
    $term connect [expr {$polarity ? $positive : $negative}]
  }
}

# A new gate between a register input and the net that drove it
proc gate_input {register pin master signal args} {
  set inst [find_inst ${register}_reg]
  set term [$inst findITerm $pin]
  set net [gate $master $signal {*}[string map [list @ [$term getNet]] $args]]
  $term disconnect
  $term connect $net
}

# ---------------------------------------------------------------------
# Carry logic
# ---------------------------------------------------------------------
# A + B + 1 on 16 bits, as generate and propagate terms combined in a
# prefix tree. A ripple carry takes about 1 ns at the slow corner. The
# carry in folds into bit 0, whose generate term is then a | b.
proc bit_terms {name a b} {
  set terms {}
  for {set index 0} {$index < [llength $a]} {incr index} {
    set pair [list A [lindex $a $index] B [lindex $b $index]]
    if {$index == 0} {
      lappend terms [list [gate OR2x2_ASAP7_75t_R [bit ${name}_generate_0 0] {*}$pair] ""]
    } else {
      lappend terms [list [gate AND2x2_ASAP7_75t_R [bit ${name}_generate_0 $index] {*}$pair] \
                          [gate XOR2x2_ASAP7_75t_R [bit ${name}_propagate_0 $index] {*}$pair]]
    }
  }
  return $terms
}

# The group of HIGH over LOW; a group that reaches bit 0 needs no
# propagate term.
proc combine {generate_name propagate_name high low} {
  lassign $high generate propagate
  lassign $low low_generate low_propagate
  set generate [gate AO21x1_ASAP7_75t_R $generate_name A1 $propagate A2 $low_generate B $generate]
  if {$low_propagate eq ""} {
    return [list $generate ""]
  }
  return [list $generate [gate AND2x2_ASAP7_75t_R $propagate_name A $propagate B $low_propagate]]
}

# Every carry, c1 to c16, by a Sklansky tree
proc carries {name a b} {
  set terms [bit_terms $name $a $b]
  set width [llength $terms]
  for {set span 1} {$span < $width} {set span [expr {2 * $span}]} {
    for {set index 0} {$index < $width} {incr index} {
      if {!($index & $span)} continue
      set low [expr {($index & ~(2 * $span - 1)) + $span - 1}]
      lset terms $index [combine [bit ${name}_generate_$span $index] [bit ${name}_propagate_$span $index] \
        [lindex $terms $index] [lindex $terms $low]]
    }
  }
  return [lmap term $terms {lindex $term 0}]
}

# The carry out alone, by a binary tree
proc carry_out {name a b} {
  set nodes {}
  set index 0
  foreach term [bit_terms $name $a $b] {
    lappend nodes [list $index $index {*}$term]
    incr index
  }
  while {[llength $nodes] > 1} {
    set next {}
    foreach {low high} $nodes {
      set first [lindex $low 0]
      set last [lindex $high 1]
      set group [combine ${name}_generate_${first}_$last ${name}_propagate_${first}_$last \
        [lrange $high 2 3] [lrange $low 2 3]]
      lappend next [list $first $last {*}$group]
    }
    set nodes $next
  }
  return [lindex $nodes 0 2]
}

# ---------------------------------------------------------------------
# Net signatures
# ---------------------------------------------------------------------
# Nets whose pins change or move are counted against these; the global
# router finds them itself.
proc net_signature {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[$term getName]@[[$term getInst] getLocation]/[[$term getInst] getOrient]"
  }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_signature $net]
}

# ---------------------------------------------------------------------
# Incremental session
# ---------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------
# Mask cones, from the frozen netlist
# ---------------------------------------------------------------------
# A masked key may neither set the max nor count as the first key, so
# the chain's first-key flag gives way to the window's own in the
# stage 11 and 12 logic, and the sign of the gap to the max is masked.
# The sequence's set flag and the queue entry keep the key's flag.
set stage_12 {
  u_softmax.vexp_11*_reg/D u_softmax.max_12*_reg/D u_softmax.weight_sum_12*_reg/D
  u_softmax.shifted_sum_12*_reg/D u_softmax.n_12*_reg/D u_softmax.d_12*_reg/D
  u_softmax.vexp_step_12*_reg/D
}
set first_loads [changed_loads [pin_net [find_inst chain_first_reg] QN] 0 $stage_12]
set gap_register [bit u_softmax.gap_11 13]
set gap_loads [changed_loads [pin_net [find_inst ${gap_register}_reg] QN] 0 $stage_12]
puts "eco: [llength $first_loads] first-key loads and [llength $gap_loads] gap sign loads change"
elapsed "cones"

# ---------------------------------------------------------------------
# Window registers of the query store
# ---------------------------------------------------------------------
# The query word's position q in bits 31:16 and window W in bits 47:32
# give the window edge q - W and a flag for a window that covers every
# key (W = 0, or a borrow out of q - W). q - W is formed as q + ~W + 1.
set near [location [bit u_query.shadow_scale 0]]
set position {}
set window   {}
set window_n {}
for {set index 0} {$index < 16} {incr index} {
  lappend position [signal [list [bit ql_data_q [expr {16 + $index}]]] 1 $near]
  lappend window   [signal [list [bit ql_data_q [expr {32 + $index}]]] 1 $near]
  lappend window_n [signal [list [bit ql_data_q [expr {32 + $index}]]] 0 $near]
}

set carry [carries u_query.window $position $window_n]
set edge [list [gate XNOR2x2_ASAP7_75t_R [bit u_query.window_distance 0] \
  A [lindex $position 0] B [lindex $window_n 0]]]
for {set index 1} {$index < 16} {incr index} {
  lappend edge [gate XOR2x2_ASAP7_75t_R [bit u_query.window_distance $index] \
    A [$block findNet [bit u_query.window_propagate_0 $index]] B [lindex $carry [expr {$index - 1}]]]
}

set groups {}
for {set group 0} {$group < 4} {incr group} {
  set first [expr {4 * $group}]
  lappend groups [gate OR4x1_ASAP7_75t_R [bit u_query.window_any $group] \
    A [lindex $window $first] B [lindex $window [expr {$first + 1}]] \
    C [lindex $window [expr {$first + 2}]] D [lindex $window [expr {$first + 3}]]]
}
set window_set [gate OR4x1_ASAP7_75t_R u_query.window_set \
  A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3]]
set cover [gate NAND2x1_ASAP7_75t_R u_query.window_cover A [lindex $carry 15] B $window_set]

# Shadow copies are written with the scale, active copies at the swap,
# each on a leaf of its own clock gate's tree. The copy from shadow to
# active goes through a buffer, because the two trees leave that path
# 1 to 9 ps of hold margin without one, under the flow's 10 ps.
set shadow_n {}
set active_n {}
for {set index 0} {$index <= 16} {incr index} {
  set anchor [bit u_query.shadow_scale [expr {min($index, 15)}]]
  set active_anchor [bit query_scale [expr {min($index, 15)}]]
  if {$index < 16} {
    set shadow [bit u_query.shadow_window_edge $index]
    set active [bit u_query.active_window_edge $index]
    set delayed [bit u_query.active_window_edge_next $index]
    set data [lindex $edge $index]
  } else {
    set shadow u_query.shadow_window_none
    set active u_query.active_window_none
    set delayed u_query.active_window_none_next
    set data $cover
  }
  set stored [flop $shadow [pin_net [find_inst ${anchor}_reg] CLK] $data]
  lappend shadow_n $stored
  set value [gate BUFx2_ASAP7_75t_R $delayed A [inverter $shadow $stored]]
  lappend active_n [flop $active [pin_net [find_inst ${active_anchor}_reg] CLK] $value]
  set ::anchors(${shadow}_reg) $anchor
  set ::anchors(${active}_reg) $active_anchor
}

# In the swap cycle the active copies still hold the last query, so the
# first key reads the shadow copies, as the query words do.
set near [location [bit key_index 0]]
set key_valid [signal [list [bit sl_ctrl_q 0] u_dot.key_valid u_scale.key_valid u_query.key_valid] 1 $near]
set key_start [signal [list [bit sl_ctrl_q 1]] 1 $near]
set key_first [signal [list [bit sl_ctrl_q 2] u_scale.key_first] 1 $near]
set swap   [gate AND3x4_ASAP7_75t_R swap A $key_valid B $key_start C $key_first]
set swap_n [gate NAND3x2_ASAP7_75t_R swap_n A $key_valid B $key_start C $key_first]

set window_edge {}
for {set index 0} {$index < 16} {incr index} {
  lappend window_edge [gate AOI22x1_ASAP7_75t_R [bit window_edge $index] \
    A1 $swap A2 [lindex $shadow_n $index] B1 $swap_n B2 [lindex $active_n $index]]
}
set window_none_n [gate AO22x1_ASAP7_75t_R window_none_n \
  A1 $swap A2 [lindex $shadow_n 16] B1 $swap_n B2 [lindex $active_n 16]]
elapsed "query store"

# ---------------------------------------------------------------------
# Position compare at key slice 0
# ---------------------------------------------------------------------
# Key j is inside when j > edge, that is when edge + ~j + 1 carries
# nothing out, or when the window covers every key.
set near [location u_scale.first_0]
set side_n {}
for {set index 0} {$index < 16} {incr index} {
  lappend side_n [signal [list [bit sl_side_q $index]] 0 $near]
}
set carry [carry_out u_scale.window $window_edge $side_n]
set outside [gate AND2x2_ASAP7_75t_R u_scale.key_outside A $window_none_n B $carry]

set capture [gate AND5x1_ASAP7_75t_R u_scale.capture_0 \
  A $key_valid B [signal [list [bit key_index 0]] 0 $near] C [signal [list [bit key_index 1]] 0 $near] \
  D [signal [list [bit key_index 2]] 0 $near] E [signal [list [bit key_index 3]] 0 $near]]
set capture_n [gate INVx1_ASAP7_75t_R u_scale.capture_0_n A $capture]

# The flag is held between captures, like the other slice 0 fields.
set hold_net [new_net u_scale.key_inside_0_next]
set inside_n [flop u_scale.key_inside_0 [pin_net [find_inst u_scale.first_0_reg] CLK] $hold_net]
set ::anchors(u_scale.key_inside_0_reg) u_scale.first_0
set next [new_cell AOI22x1_ASAP7_75t_R u_scale.key_inside_0_next_gate]
foreach {pin net} [list A1 $capture A2 $outside B1 $capture_n B2 $inside_n Y $hold_net] {
  [$next findITerm $pin] connect $net
}

# Handed over with the key's other fields at its last slice. The flag
# drives every masked bit: as a DFFHQNx1 with 16 loads its output slew
# was 230 ps at the slow corner (fourth pass, -21.6 ps), hence x3.
set inside [inverter u_scale.key_inside_0 $inside_n]
set chain_inside_n [flop chain_inside [pin_net [find_inst chain_first_reg] CLK] $inside DFFHQNx3_ASAP7_75t_L]
set ::anchors(chain_inside_reg) chain_first
elapsed "position compare"

# ---------------------------------------------------------------------
# Mask in the softmax
# ---------------------------------------------------------------------
set near [location u_softmax.chain_set]
set chain_inside [inverter chain_inside $chain_inside_n]
set chain_first   [signal chain_first 1 $near]
set chain_first_n [signal chain_first 0 $near]

# The window starts at the sequence's first key inside it.
set started_net [new_net u_softmax.window_started_next]
set started_n [flop u_softmax.window_started [pin_net [find_inst u_softmax.chain_set_reg] CLK] $started_net]
set ::anchors(u_softmax.window_started_reg) u_softmax.chain_set
set started [inverter u_softmax.window_started $started_n]
set valid   [signal push 1 $near]
set valid_n [signal push 0 $near]
set update [gate AO21x1_ASAP7_75t_R u_softmax.window_started_update \
  A1 $started A2 $chain_first_n B $chain_inside]
set held [gate AO22x1_ASAP7_75t_R u_softmax.window_started_held \
  A1 $valid A2 $update B1 $valid_n B2 $started]
set clear [new_cell AND2x2_ASAP7_75t_R u_softmax.window_started_next_gate]
foreach {pin net} [list A $held B [signal rst_lane_n 1 $near] Y $started_net] {
  [$clear findITerm $pin] connect $net
}

# not((first or not started) and inside), formed from the flag's own
# output so that the first-key logic of stage 12, the longest cone
# behind the mask, starts with no inverter in front of it:
# (not first and started) or not inside.
set window_first_n [gate AO21x2_ASAP7_75t_L u_softmax.window_first_n \
  A1 $chain_first_n A2 $started B $chain_inside_n]
set window_first [inverter u_softmax.window_first $window_first_n]
set gap_negative_n [gate OR2x2_ASAP7_75t_R u_softmax.gap_negative_n \
  A [pin_net [find_inst ${gap_register}_reg] QN] B $chain_inside_n]

move_loads $first_loads $window_first $window_first_n
move_loads $gap_loads "" $gap_negative_n

# A masked key keeps G, adds no weight to the sum, and its queue entry
# clears every term of its row and shifts the accumulator by 0.
for {set index 0} {$index < 8} {incr index} {
  set register [bit u_softmax.vexp_11 $index]
  gate_input $register D AO22x1_ASAP7_75t_R [bit u_softmax.vexp_11_masked $index] \
    A1 $chain_inside A2 @ B1 $chain_inside_n B2 [signal [list [bit u_softmax.vexp_state $index]] 1 [location $register]]
}

set weight_bits 0
foreach inst [$block getInsts] {
  if {![regexp {^u_softmax\.weight_sum_12\\\[(\d+)\\\]_reg$} [$inst getName] -> index]} continue
  gate_input [bit u_softmax.weight_sum_12 $index] D AND2x2_ASAP7_75t_R \
    [bit u_softmax.weight_sum_masked $index] A @ B $chain_inside
  incr weight_bits
}

# Queue entries hold {weight, weight shift, accumulator shift, sign,
# first, last}, 31 bits each, and both entries take the same data.
proc entry_input {bit_index master signal args} {
  set masked {}
  foreach entry {0 31} {
    set inst [find_inst [bit u_queue.entries [expr {$entry + $bit_index}]]_reg]
    set term [$inst findITerm D]
    set key [[$term getNet] getName]
    if {![dict exists $masked $key]} {
      dict set masked $key [gate $master $signal[expr {[dict size $masked] ? "_copy" : ""}] \
        {*}[string map [list @ [$term getNet]] $args]]
    }
    $term disconnect
    $term connect [dict get $masked $key]
  }
}
for {set index 0} {$index < 6} {incr index} {
  entry_input [expr {8 + $index}] OR2x2_ASAP7_75t_R [bit push_weight_shift_masked $index] A @ B $chain_inside_n
}
for {set index 0} {$index < 5} {incr index} {
  entry_input [expr {3 + $index}] AND2x2_ASAP7_75t_R [bit push_acc_shift_masked $index] A @ B $chain_inside
}
puts "eco: $weight_bits weight sum bits masked"
elapsed "mask"

# ---------------------------------------------------------------------
# Netlist clean-up
# ---------------------------------------------------------------------
foreach net $eco_nets {
  if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
    error "eco: new net [$net getName] has no load"
  }
}
global_connect

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
# New flops start on their neighbouring register and new gates at the
# mean of what they connect to. The detailed placer then legalizes the
# new cells alone, every other cell being locked.
proc centre {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

foreach inst $eco_cells {
  if {[info exists ::anchors([$inst getName])]} {
    set place($inst) [centre [find_inst $::anchors([$inst getName])_reg]]
  } else {
    set place($inst) {}
  }
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $eco_cells {
    if {[info exists ::anchors([$inst getName])]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[info exists place($neighbour)]} {
          if {$place($neighbour) eq ""} continue
          lassign $place($neighbour) x y
        } else {
          lassign [centre $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      set place($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

set core [$block getCoreArea]
foreach inst $eco_cells {
  if {$place($inst) eq ""} {
    set place($inst) [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  lassign $place($inst) x y
  $inst setOrient R0
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Cells that a repair adds or resizes join the new ones. Every other
# cell is locked while the detailed placer legalizes them.
proc masters {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

proc legalize {before} {
  foreach inst $::eco_cells {
    set new([$inst getName]) 1
  }
  set locked {}
  set moving 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend ::eco_cells $inst
      incr moving
    } elseif {[info exists new($name)] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      incr moving
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend locked $inst
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -instances [lmap inst $::eco_cells {get_cells [$inst getName]}] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: $moving cells placed, [llength $locked] locked"
}

# New nets with too many loads for their gate get buffers. The frozen
# lane needs no such repair, so only the new nets take any.
set before_repair [masters]
estimate_parasitics -placement
repair_design
legalize $before_repair
elapsed "placement"

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
proc changed_nets {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq [net_signature $net]} continue
    lappend changed $net
  }
  return $changed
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
# that the ECO did not touch. That net then loses its wires and the
# route is run again.
proc route {} {
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set term [$::block findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      error $message
    }
    puts "eco: no access to $pin, rerouting [[$term getNet] getName] as well"
    global_route -start_incremental
    clear_wires [list [$term getNet]]
    global_route -end_incremental
  }
  error "eco: detailed route failed four times"
}

# Only the nets whose pins changed are routed again globally. The
# detailed route then starts every signal net afresh along its guides,
# which for an unchanged net are those of the frozen lane. Started from
# the wires read back from the database instead, it lost the router's
# patches and stalled on 613 markers between untouched nets (clock nets
# against the rails, mostly) through all 64 iterations.
proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Extraction rewrites the wires without the router's patches, so the
# routed lane is filled and written before any timing is read from it.
proc finish {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

set changed [changed_nets]
puts "eco: [llength $changed] nets with new pins routed globally"
global_route -end_incremental
clear_wires [signal_nets]
elapsed "global route"
route
finish
elapsed "detailed route"

# ---------------------------------------------------------------------
# Timing of the touched paths
# ---------------------------------------------------------------------
# Every path that starts or ends on a new cell, or ends on a register
# whose logic changed, is judged on extracted parasitics at both
# corners, and repaired only if one of them fails.
proc touched_pins {} {
  array unset ::cones
  set pins {}
  foreach inst $::eco_cells {
    if {[catch {$inst getName}]} continue
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [endpoint $inst]} {
        lappend pins [$term getName]
      }
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend pins {*}[cone [$term getNet]]
      }
    }
  }
  set found {}
  foreach name [lsort -unique $pins] {
    if {[string match port:* $name]} {
      set pin [sta::find_pin [string range $name 5 end]]
    } else {
      set pin [sta::find_pin $name]
    }
    if {$pin ne "NULL" && $pin ne ""} {
      lappend found $pin
    }
  }
  return $found
}

proc extract {} {
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc worst_slack {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold  [expr {min($hold,  [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

extract
set pins [touched_pins]
lassign [worst_slack $pins] setup hold
puts [format "eco: %d touched endpoints, worst setup %.1f ps, worst hold %.1f ps" [llength $pins] $setup $hold]
report_checks -path_delay max -to $pins -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -to $pins -group_path_count 3 -format full_clock_expanded -digits 1

# Repair works on every endpoint that misses its margin, which on a
# frozen lane that met timing are the touched ones alone. It may size
# and buffer, but removes no buffer and swaps no pins of frozen cells.
if {$setup < $::env(ECO_LAYOUT_SETUP_MARGIN) || $hold < $::env(ECO_LAYOUT_HOLD_MARGIN)} {
  set before_repair [masters]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -hold -setup_margin $::env(ECO_LAYOUT_SETUP_MARGIN) \
    -hold_margin $::env(ECO_LAYOUT_HOLD_MARGIN) -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
  legalize $before_repair
  set changed [changed_nets]
  puts "eco: [llength $changed] nets with new pins after repair"
  global_route -end_incremental
  clear_wires [signal_nets]
  route
  finish
  extract
  set pins [touched_pins]
  lassign [worst_slack $pins] setup hold
  puts [format "eco: after repair, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
  elapsed "repair"
}

# ---------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------
set added 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] >= 0} { incr added }
}
puts "eco: $added cells added"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The constraints stay those of the frozen lane.
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(RESULTS_DIR)/$start/$constraints $::env(RESULTS_DIR)/$name
}
elapsed "done"
