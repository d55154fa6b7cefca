# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set register_port [at_mean_arrival cfg_clk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

# lookup
set_input_delay {*}$core -max 530 [get_ports {lookup_valid_* lookup_addr_*}]
set_input_delay {*}$core -min 0 [get_ports {lookup_valid_* lookup_addr_*}]

# prediction
set_output_delay {*}$core -max 590 [get_ports pred_*]
set_output_delay {*}$core -min 0 [get_ports pred_*]

# retire update
set_input_delay {*}$core -max 640 [get_ports {upd_valid upd_pc* upd_target* upd_type*}]
set_input_delay {*}$core -min 0 [get_ports {upd_valid upd_pc* upd_target* upd_type*}]
set_output_delay {*}$core -max 640 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# context switch
set_input_delay {*}$core -max 470 [get_ports ctx_*]
set_input_delay {*}$core -min 0 [get_ports ctx_*]

# register port, 40% of cfg_clk
set_input_delay {*}$register_port -max 4000 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_port -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$register_port -max 4000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {cfg_ack cfg_rdata*}]

# test, 40% of the chain's clock
set_input_delay {*}$core -max 470 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max 470 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_port -max 4000 [get_ports {scan_in[19]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_port -max 4000 [get_ports {scan_out[19]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[19]}]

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

# bank views
# these describe the bank's timing view, so they apply only where the bank is read as a
# macro and not in the flat timing of both netlists
if {[llength [get_lib_cells -quiet */btb_bank]]} {
  # write_timing_model leaves the bank's own derates out of its checks, so they are given back
  # as uncertainty on each bank's clock pin: the largest share of any input's check, from the
  # bank timed alone at 0 to 320 ps. The view's clock edge is ideal, which makes the bank's
  # capture clock early by about 5 ps, so hold gets that as well. A pin's uncertainty replaces
  # the clock's, so 35 and 8 ps are included.
  set bank_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : "slow"}]
  set bank_margin [dict get {slow {23 27} typical {23 27} fast {14 16}} $bank_role]
  set_clock_uncertainty -setup [expr {35 + [lindex $bank_margin 0]}] [get_pins u_bank*/clk]
  set_clock_uncertainty -hold [expr {8 + [lindex $bank_margin 1]}] [get_pins u_bank*/clk]

  # the view has one clock-to-output arc, the latest, so its early edge is derated further to
  # reach the earliest. Every output of the bank is driven by a cell that drives the pin alone
  # (rsp_hit by a buffer at its pin), so the late edge needs no correction.
  set_timing_derate -early -cell_delay 0.92 [get_cells u_bank*]
}
