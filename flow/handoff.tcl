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

# write_timing_model gives every check one value, for the transition set at the inputs, so a
# model is written at each transition of a table and their checks are joined into one view
set check_slews {0 40 80 120 160 240 320}
set models {}
foreach slew $check_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  set model $views/${level}_${corner}_$slew.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $model
  lappend models $model
}

# check values
# the models differ only in these, and they stand in the same order in each
set pattern {_constraint\(scalar\) \{\s*values\("([^"]+)"\);}
set columns [lmap model $models {
  lmap {match value} [regexp -all -inline $pattern [read_file $model]] { set value }
}]
set text [read_file [lindex $models 0]]
set view {}
set start 0
set index 0
while {[regexp -start $start -indices $pattern $text match]} {
  append view [string range $text $start [expr {[lindex $match 0] - 1}]]
  set row [lmap column $columns { lindex $column $index }]
  append view "_constraint(check_slew) \{\n          values(\"[join $row {, }]\");"
  set start [expr {[lindex $match 1] + 1}]
  incr index
}
append view [string range $text $start end]
file delete {*}$models

# table and limit
# the inputs are held to the table's last transition, so that the level above never reads
# the checks beyond it
set template "  lu_table_template(check_slew) \{\n    variable_1 : constrained_pin_transition;\n"
append template "    index_1(\"[join $check_slews {, }]\");\n  \}\n"
regsub {\n  lu_table_template\(} $view "\n$template  lu_table_template(" view
regsub -all {\n( +)direction : input;} $view "&\n\\1max_transition : [lindex $check_slews end];" view
set file [open $views/${level}_$corner.lib w]
puts -nonewline $file $view
close $file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
