# =====================================================================
# abstract.tcl
# Partition LEF and timing view of one corner
# =====================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# write_timing_model counts an input's driving cell into every arc,
# which would hide about 25 ps of hold from the top. The view is
# therefore written from a copy of the constraints without it.
set source $::env(ABSTRACT_SOURCE)
set file [open $::env(RESULTS_DIR)/$source.sdc]
set constraints [read $file]
close $file
set file [open $::env(RESULTS_DIR)/${source}_view.sdc w]
foreach line [split $constraints \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $file $line
  }
}
close $file
load_design $source.odb ${source}_view.sdc

# ---------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------
set corner $::env(CORNERS)
if {[string match 6_* $source]} {
  set spef $::env(RESULTS_DIR)/${source}_$corner.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner $corner $spef
} elseif {[string index $source 0] >= 3} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------
file mkdir $::env(VIEWS_DIR)
set stem $::env(VIEWS_DIR)/$::env(DESIGN_NAME)
write_timing_model -scene $corner ${stem}_$corner.lib
write_abstract_lef -bloat_occupied_layers $stem.lef

# ---------------------------------------------------------------------
# On-chip variation in the view's checks
# ---------------------------------------------------------------------
source $::env(FLOW_DIR)/view_checks.tcl
derate_view_checks ${stem}_$corner.lib
