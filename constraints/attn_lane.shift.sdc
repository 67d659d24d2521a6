# =====================================================================
# attn_lane.shift.sdc
# Head lane constraints, scan shift mode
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

# The accumulator macros have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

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
# Partition interface
# ---------------------------------------------------------------------
# Every port is registered on both sides of the boundary. The budget
# gives the far side half the period plus the channel wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs  [get_ports {rst_n scan_en scan_in[*] sl_* ql_* dg_grant}]
set outputs [get_ports {scan_out[*] dr_*}]

set_input_delay  {*}$outside -max 5050 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 5050 $outputs
set_output_delay {*}$outside -min 0   $outputs
