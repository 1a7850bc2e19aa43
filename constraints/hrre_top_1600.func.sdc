# ============================================================================
# hrre_top_1600.func.sdc
# Functional-mode constraints of the grade 1600 top level
# ============================================================================

# Units are ps and fF, those of the ASAP7 cell libraries.

# ---------------------------------------------------------------- core_clk
create_clock -name core_clk -period 625 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The line-buffer register file has a typical view only, so it takes twice
# the cells' derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------- mode
# Functional mode never shifts. Holding scan_en low also holds the clock
# gates' test enable low, so each gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# rasterizer stream, reset and scan inputs
set_input_delay  {*}$outside -max 250 [get_ports {in_* rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {in_* rst_n scan_en scan_in*}]

# intensity stream and scan outputs
set_output_delay {*}$outside -max 320 [get_ports {out_* scan_out*}]
set_output_delay {*}$outside -min 0   [get_ports {out_* scan_out*}]
