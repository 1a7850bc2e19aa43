# ============================================================================
# hrre_top_3tap.scan_shift.sdc
# Scan-shift constraints of the derivative 3T top level
# ============================================================================

# Units are ps and fF, those of the ASAP7 cell libraries.

# ---------------------------------------------------------------- scan_clk
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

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
# Shift mode holds scan_en high. Every flop loads its scan input, and the
# clock gates pass every edge through their test enable.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 1000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
