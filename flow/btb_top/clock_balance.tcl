source flow/lib.tcl
source flow/scan_chains.tcl

# reports go beside the output database
set build [file dirname $::env(DATABASE_OUT)]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func
estimate_parasitics -placement
set block [ord::get_db_block]

# the banks' registers are clocked their slow view's insertion delay after their pins
set insertion [string trim [read_file build/btb_bank/views/btb_bank_slow.insertion]]
set banks [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "btb_bank"} continue
  set inst
}]

proc bank_registers {} {
  global banks insertion
  set arrivals [lmap bank $banks {get_property [get_pins [$bank getName]/clk] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $insertion}]
}

# after legalisation the top's registers came out up to 160 ps behind the banks', so each
# bank's branch is delayed a small buffer at a time, next to its pin buffer, until the two
# means are within 15 ps at the slow corner
set balance_window 15.0
for {set step 0} {$step < 16} {incr step} {
  estimate_parasitics -placement
  set registers [mean_clock_arrival clk slow]
  set bank_side [bank_registers]
  puts [format "balance step %d: top registers %.1f ps, bank registers %.1f ps at the slow corner" \
    $step $registers $bank_side]
  if {$registers - $bank_side <= $balance_window} break
  foreach bank $banks {
    set pin_buffer [[net_driver [[$bank findITerm clk] getNet]] getInst]
    set input [$pin_buffer findITerm A]
    lassign [$pin_buffer getLocation] x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$input getNet] getName] \
      -load_pins [list [$pin_buffer getName]/A] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clkbalance_$step -net_name clknet_balance_$step
  }
  detailed_placement
}

# setup, then hold, on the balanced tree
estimate_parasitics -placement
repair_setup
detailed_placement
estimate_parasitics -placement
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 7_balance [concat [slack_lines func] \
  [list "utilization [format %.2f [expr {100 * [core_utilization]}]] %"]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/7_balance_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/7_balance_hold.rpt

write_db $::env(DATABASE_OUT)
