# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode
# scan_en is high in shift mode, so every scan flop loads from its chain
set_case_analysis 1 [get_ports scan_en]
# test_mode is left free: it drives only the clock gates' SE, and held constant at 1 the
# timer passes no clock through a gate, which would leave every flop behind one unclocked
# and untimed; free, the gated flops are clocked and their chain checks are timed

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram view is typical only, so its arcs and checks carry the slow-corner allowance
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.40 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.40 -cell_check [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# port budgets
# the functional split, 65% of the period outside the bank, at the 10 ns shift clock
set_input_delay {*}$core -max 6500 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 6500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
