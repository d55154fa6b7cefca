source flow/lib.tcl

# one corner a session: with several loaded, every view would get the slow clock-to-output
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
read_db $::env(DATABASE)
read_corners $corner
set_parasitics_model
keep_cells_out
read_spef [file rootname $::env(DATABASE)]_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
report_clock_latency > $views/${level}_${corner}_latency.rpt

# mean insertion delay to the registers, which the top's tree allows for
set file [open $views/${level}_$corner.insertion w]
puts $file [format %.1f [mean_clock_arrival clk $corner]]
close $file

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
