# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set register_port [at_mean_arrival cfg_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat lookup_* upd_valid upd_pc* upd_target* upd_type* ctx_* scan_en $core_scan_in]]
set core_outputs [get_ports [concat pred_* upd_ready $core_scan_out]]
set register_port_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* scan_in[19]}]
set register_port_outputs [get_ports {cfg_ack cfg_rdata* scan_out[19]}]

# every port at 40% of its clock's 10 ns
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register_port -max 4000 $register_port_inputs
set_input_delay {*}$register_port -min 0 $register_port_inputs
set_output_delay {*}$register_port -max 4000 $register_port_outputs
set_output_delay {*}$register_port -min 0 $register_port_outputs

# test_mode is set before the shift clocks start and held through the shift, and it reaches the
# clock gates of both clocks, so like the resets it is bounded to one core period from the pin
set_input_delay {*}$core 0 [get_ports test_mode]
set_max_delay 1176 -ignore_clock_latency -from [get_ports test_mode]

# asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register_port 0 [get_ports cfg_rst_n]
# rst_n and cfg_rst_n are asynchronous at the pins and feed only two-flop
# synchronizers, so the path is bounded to one core period instead of timed to a clock
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# the synchronizer absorbs a late or early edge, so the reset has no hold check
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# register port crossing
# the request and acknowledge pass two-flop synchronizers, and address, write data and
# read data are held stable while the handshake is open, so cfg_clk to clk is bounded
set_max_delay 1176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# the receiving side samples only after the synchronized request, so no hold check
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# the acknowledge and read data back to cfg_clk, bounded for the same reason
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# read data is loaded only at the synchronized acknowledge, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
