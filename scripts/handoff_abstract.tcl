# =====================================================================
# handoff_abstract.tcl
# Tile LEF and timing view of one corner
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set view_corner $::env(CORNERS)
set stem   $::env(HANDOFF_VIEW_DIR)/$::env(DESIGN_NAME)
file mkdir $::env(HANDOFF_VIEW_DIR)

# write_timing_model counts an input's driving cell into every arc,
# which would hide hold from the chip. The view is therefore written
# from a copy of the final constraints without it, as the partitions'
# views are.
set file [open $::env(RESULTS_DIR)/6_final.sdc]
set constraints [read $file]
close $file
set view_sdc ${stem}_${view_corner}_view.sdc
set file [open $view_sdc w]
foreach line [split $constraints \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $file $line
  }
}
close $file

# ---------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
log_cmd read_sdc $view_sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
# The timer reads the extraction back from a SPEF, which goes beside the
# views because the flow's results folder is read only here.
set spef ${stem}_$view_corner.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner $view_corner $spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
log_cmd write_timing_model -scene $view_corner ${stem}_$view_corner.lib
log_cmd write_abstract_lef -bloat_occupied_layers $stem.lef

# The checks of the tile's inputs carry its on-chip variation, as the
# partitions' views do.
source $::env(FLOW_DIR)/view_checks.tcl
derate_view_checks ${stem}_$view_corner.lib

# ---------------------------------------------------------------------
# Notch
# ---------------------------------------------------------------------
# write_abstract_lef covers each occupied layer with the die's bounding
# box, which would take the northeast notch from the chip's router. Each
# cover is therefore redrawn as the die's own outline.
proc microns {value} {
  set text [format %.4f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  string trimright [string trimright $text 0] .
}

set block  [ord::get_db_block]
set box    [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend outline [microns [$point getX]] [microns [$point getY]]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}
set cover [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]

if {[llength $outline] > 8} {
  set file [open $stem.lef]
  set lines [split [read $file] \n]
  close $file

  set inside  0
  set redrawn 0
  set result  {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
    }
    if {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]
        && [lmap value [list $x1 $y1 $x2 $y2] { microns [expr {round($value * [$block getDbUnitsPerMicron])}] }] eq $cover} {
      set line "${indent}POLYGON $outline ;"
      incr redrawn
    }
    lappend result $line
  }
  if {!$redrawn} {
    error "no cover of the bounding box found in $stem.lef, so the notch would stay covered"
  }
  set file [open $stem.lef w]
  puts -nonewline $file [join $result \n]
  close $file
  puts "Redrew $redrawn layer covers of $stem.lef as the die outline"
}
