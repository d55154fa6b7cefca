source flow/lib.tcl

# one corner a session: with several loaded, every view would get the slow clock-to-output
set corner $::env(VIEW_CORNER)
read_db $build/6_place.odb
read_corners $corner
set_parasitics_model
keep_cells_out

# write_timing_model counts the clock port's driving cell into every arc, so only the data
# inputs get the constraints' driver here
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  sdc_set_driving_cell {*}[lreplace $args end end [all_inputs -no_clocks]]
}
read_sdc constraints/$level.func.sdc

# the placed bank has no clock tree yet, and an unbuffered clock net gives the model an
# insertion delay of several nanoseconds. A tree is built here for the views only.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $build/views/${level}_${corner}_latency.rpt

# mean insertion delay to the registers, which the top's tree allows for
set file [open $build/views/${level}_$corner.insertion w]
puts $file [format %.1f [mean_clock_arrival clk $corner]]
close $file

write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
