# ============================================================================
# hrre_tile_3tap.func.sdc
# Functional-mode constraints of the derivative 3T tile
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

# ---------------------------------------------------------------- mode
# Functional mode never shifts. With scan_en held low, every clock gate
# follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [get_ports {lb_rd_en lb_rd_addr* lb_wr_* scan_out*}]
set_load 10 [get_ports term_*]

# ---------------------------------------------------------------- port budgets
# Budgets count from the mean clock arrival at the tile's registers. Each is
# the top's share of the path at the tile pin, read in flat timing of both
# routed derivative levels (the worse of SS and FF), with about 20 ps of
# margin, so that the tile alone is at least as strict as the flat design.
# The measured shares stand under each heading.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ---------------------------------------------------------------- broadcast
# From the broadcast repeaters in the centre column
# measured: 404.9 max (SS), 4.5 min (FF)
set_input_delay  {*}$outside -max 430 [get_ports {cov_* cfg_* rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {cov_* cfg_* rst_n}]

# ---------------------------------------------------------------- reduction
# To the reduction's input registers and their clock gate
# measured: 313.4 max (SS), 12.1 min (FF)
set_output_delay {*}$outside -max 340 [get_ports term_*]
set_output_delay {*}$outside -min -20 [get_ports term_*]

# ---------------------------------------------------------------- line buffer
# The macro's clock arrives 35 to 65 ps ahead of the tile's line-buffer
# registers. The negative minimum makes the tile hold each macro input
# 25 ps past its clock edge, so that any hold padding lands in the tile.
# The maximum stays at the release's, stricter than one macro needs.
# measured: 127.1 max (SS), 3.7 min (FF)
set_output_delay {*}$outside -max 240 [get_ports {lb_rd_en lb_rd_addr* lb_wr_*}]
set_output_delay {*}$outside -min -25 [get_ports {lb_rd_en lb_rd_addr* lb_wr_*}]

# Read data, 218 ps after the early macro clock
# measured: 197.5 max (FF), 101.6 min (SS)
set_input_delay  {*}$outside -max 220 [get_ports lb_rd_data*]
set_input_delay  {*}$outside -min 80  [get_ports lb_rd_data*]

# ---------------------------------------------------------------- scan
# Idle in functional mode. The inputs share the broadcast budget. The
# chains' ends cross the top to its north edge, which takes scan_out
# further than the reduction's budget.
# measured: scan_in 332.3 max (SS), scan_out 451.3 max (SS), 15.3 min (FF)
set_input_delay  {*}$outside -max 430 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
