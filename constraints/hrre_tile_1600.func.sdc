# ============================================================================
# hrre_tile_1600.func.sdc
# Functional-mode constraints of the grade 1600 tile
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

# Each budget is the top's share of the path at the tile pin, read in flat
# timing of both routed grade levels at 625 ps (the worse of SS and FF,
# counted from the mean clock of the tile's registers), with about 20 ps of
# margin, so that the tile alone is at least as strict as the flat design
# at its boundary. The figures below each comment are the measured shares.

# broadcast repeater in the centre, up to 250 um away
# measured: 367.4 max (SS), 5.4 min (FF)
set_input_delay  {*}$outside -max 390 [get_ports {cov_* cfg_* rst_n}]
set_input_delay  {*}$outside -min 0   [get_ports {cov_* cfg_* rst_n}]

# reduction input register and its clock gate, about 250 um away
# measured: 378.7 max (SS), 9.4 min (FF)
set_output_delay {*}$outside -max 400 [get_ports term_*]
set_output_delay {*}$outside -min -20 [get_ports term_*]

# macro inputs, whose clock arrives about 45 ps (SS) and 40 ps (FF) early
# The maximum covers the top's buffers that take lb_wr_addr and lb_rd_addr
# to both macros. The negative minimum asks the tile to hold each output
# 25 ps past its clock edge, so that hold padding for the macro lands
# inside the tile.
# measured: 219.1 max (SS), 2.0 min (FF)
set_output_delay {*}$outside -max 240 [get_ports {lb_rd_en lb_rd_addr* lb_wr_*}]
set_output_delay {*}$outside -min -25 [get_ports {lb_rd_en lb_rd_addr* lb_wr_*}]

# macro read data, 218 ps access after the early macro clock
# measured: 200.4 max (FF), 106.2 min (SS)
set_input_delay  {*}$outside -max 225 [get_ports lb_rd_data*]
set_input_delay  {*}$outside -min 100 [get_ports lb_rd_data*]

# scan ports, idle in func
# The chains' ends cross the top to its north edge, and the tile's clock
# arrives about 40 ps after the top's port registers, so scan_out keeps
# the least time inside the tile.
# The chain's last flop then needs no hold buffer on the way out, whose
# delay scan_out cannot spare.
# measured: scan_in 342.8 max (SS), scan_out 447.5 max (SS), 22.9 min (FF)
set_input_delay  {*}$outside -max 390 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 470 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
