source flow/lib.tcl

# reports and views go beside the output database
set build [file dirname $::env(DATABASE_OUT)]
set stem [file rootname $::env(DATABASE_OUT)]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func

# fill every row; decap cells are left out because they would land against routed wires
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose
global_connect

# database, DEF and netlist before extraction, which drops the router's patches
write_db $::env(DATABASE_OUT)
write_def $stem.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $stem.v

# parasitics; the kit has one rule set, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# the writer stamps the date into the header, which would make every stage that reads the file
# by its content run again; the date is left empty
foreach corner {slow typical fast} {
  write_spef ${stem}_$corner.spef
  exec sed -i {1,20s/^\*DATE .*/*DATE ""/} ${stem}_$corner.spef
}
read_spef ${stem}_slow.spef
# the constraints take their port reference from the registers' mean clock arrival, so they are
# read again on the extracted parasitics (run 16c: read before them, the top's report showed a
# scan input 5.5 ps short of hold at FF, where the hold stage, reading them after, had +7.5 ps)
read_sdc constraints/$level.func.sdc

report_stage final [slack_lines func]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/final_hold.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $build/final_latency_$corner.rpt
}

# the routed bank, supply nets hidden so that the signal wires show
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1600 $build/final.png
