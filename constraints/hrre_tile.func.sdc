# ============================================================================
# hrre_tile.func.sdc
# Functional-mode constraints of the renderer tile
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
# Functional mode never shifts. Holding scan_en low also holds the clock
# gates' test enable low, so each gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drivers and loads
# Tile inputs come from the top's repeaters, lb_* outputs drive a macro pin a
# few um away, and term_* drive about 60 um of wire to the first repeater in
# the channel.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [get_ports {lb_rd_en lb_rd_addr* lb_wr_* scan_out*}]
set_load 10 [get_ports term_*]

# ---------------------------------------------------------------- port budgets
# Budgets count from the mean clock arrival at the tile's registers, so that
# they keep their meaning once the tile has its own clock tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Each budget is the top's own path beyond the tile pin, read in flat
# timing of both routed levels, with about 20 ps of margin, so that the
# tile alone is at least as strict as the flat design at its boundary.

# broadcast repeater in the centre, up to 250 um away
set_input_delay  {*}$outside -max 420 [get_ports {cov_* cfg_* rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {cov_* cfg_* rst_n}]

# reduction input register and its clock gate, about 250 um away
set_output_delay {*}$outside -max 320 [get_ports term_*]
set_output_delay {*}$outside -min -20 [get_ports term_*]

# macro inputs, whose clock arrives about 60 ps (SS) and 38 ps (FF) early
# The maximum covers the top's buffers that take lb_wr_addr and lb_rd_addr
# to both macros. The negative minimum asks the tile to hold each output
# 25 ps past its clock edge, so that hold padding for the macro lands
# inside the tile.
set_output_delay {*}$outside -max 240 [get_ports {lb_rd_en lb_rd_addr* lb_wr_*}]
set_output_delay {*}$outside -min -25 [get_ports {lb_rd_en lb_rd_addr* lb_wr_*}]

# macro read data, 218 ps access after the early macro clock
set_input_delay  {*}$outside -max 220 [get_ports lb_rd_data*]
set_input_delay  {*}$outside -min 120 [get_ports lb_rd_data*]

# scan ports, idle in func, on the broadcast and reduction budgets
set_input_delay  {*}$outside -max 420 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 320 [get_ports scan_out*]
set_output_delay {*}$outside -min -20 [get_ports scan_out*]
