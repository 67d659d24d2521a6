# =====================================================================
# attn_tile.shift.sdc
# Tile top level constraints, scan shift mode
# =====================================================================

# Times in ps, capacitances in fF.

# ---------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------
# Scan flops shift in this mode, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------
# Tile links
# ---------------------------------------------------------------------
# Every port has the same budget in this mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
