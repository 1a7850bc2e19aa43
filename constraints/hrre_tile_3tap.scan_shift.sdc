# ============================================================================
# hrre_tile_3tap.scan_shift.sdc
# Scan-shift constraints of the derivative 3T tile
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

# ---------------------------------------------------------------- mode
# Shift mode holds scan_en high. Every flop loads its scan input, and the
# clock gates pass every edge through their test enable.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [get_ports {lb_rd_en lb_rd_addr* lb_wr_* scan_out*}]
set_load 10 [get_ports term_*]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 1000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [get_ports {cov_* cfg_* rst_n scan_en}]
set_output_delay {*}$outside -max 1000 [all_outputs]
set_output_delay {*}$outside -min 0    [get_ports {term_* scan_out*}]

# ---------------------------------------------------------------- scan
# The tile's clock comes later than the top's port registers, so each scan
# input arrives ahead of the tile's mean clock: by 21.0 ps at FF, where
# hold binds, and by 32.2 ps at SS, where the shift paths keep over 25 ps
# of hold in flat timing of both derivative levels.
set_input_delay  {*}$outside -min -25  [get_ports scan_in*]

# ---------------------------------------------------------------- line buffer
# Shifting clocks the macro too, so its pins keep the functional hold
# budgets against the early macro clock.
set_output_delay {*}$outside -min -25  [get_ports {lb_rd_en lb_rd_addr* lb_wr_*}]
set_input_delay  {*}$outside -min 80   [get_ports lb_rd_data*]
