# ============================================================================
# hrre_top_3tap.func.sdc
# Functional-mode constraints of the derivative 3T top level
# ============================================================================

# Units are ps and fF, those of the ASAP7 cell libraries.

# ---------------------------------------------------------------- core_clk
create_clock -name core_clk -period 709 [get_ports clk]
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
# Functional mode never shifts. With scan_en held low, every clock gate
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ---------------------------------------------------------------- streams
# Rasterizer stream and reset in, intensity stream out
set_input_delay  {*}$outside -max 250 [get_ports {in_* rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {in_* rst_n}]
set_output_delay {*}$outside -max 320 [get_ports out_*]
set_output_delay {*}$outside -min 0   [get_ports out_*]

# ---------------------------------------------------------------- scan
# Idle in functional mode, on the stream budgets
set_input_delay  {*}$outside -max 250 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 320 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
