# clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan_en is low in functional mode, so every scan flop captures its D input
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional mode, so every clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]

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
# every input and output is registered at the pin, while the top spends its side of the
# crossing on steering or reordering and up to 300 um of buffered wire. 65% of the period
# (764 ps) is given to the top, and the bank keeps 377 ps after uncertainty for the pin
# buffer, the wire to its edge register and the setup or clock-to-output.
set_input_delay {*}$core -max 764 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 764 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
