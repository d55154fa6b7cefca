source flow/lib.tcl
source flow/scan_chains.tcl

# reports go beside the output database
set build [file dirname $::env(DATABASE_OUT)]

load_stage $::env(DATABASE) func
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# the tree builder would give the macros a tree of their own, clocked far from the registers,
# so their clock pins leave the net here and join the register tree below
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
}
foreach iterm $macro_pins { $iterm disconnect }

# tree; the dummy loads are left out because the builder finds no master for a cell of the
# second corner's libraries (CTS-0118)
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# leaves of the register tree: buffers that reach the clock port through buffers alone
set leaves {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  set upper $net
  while {$upper ne $clock_net} {
    set source [net_driver $upper]
    if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
    set upper [[[$source getInst] findITerm A] getNet]
  }
  if {$upper eq $clock_net} { dict set leaves [[net_driver $net] getInst] $net }
}

# each macro clock pin gets a buffer of its own at the pin, hung on the register tree above
# the nearest register leaf. The tap moves up the tree until the pin is clocked at least its
# advance ahead of the registers' mean. An sram is clocked sram_advance ps early: its read
# data feeds the way compare, the bank's longest stage, while the address and enable paths
# into the srams have over 600 ps to spare. A bank is clocked early by the insertion delay
# of its own tree, taken from its slow view, so that its registers line up with the top's.
set sram_advance 60
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set mean_arrival [mean_clock_arrival clk slow]
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach driver [dict keys $leaves] {
    lassign [$driver getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set leaf $driver
    }
  }
  set advance $sram_advance
  if {[[[$iterm getInst] getMaster] getName] eq "btb_bank"} {
    set advance [string trim [read_file build/btb_bank/views/btb_bank_slow.insertion]]
  }
  set target [expr {$mean_arrival - $advance}]
  set tap [[$leaf findITerm A] getNet]
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set suffix [string map {. _} [[$iterm getInst] getName]]
  $iterm connect $tap
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$tap getName] -load_pins [list $pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_$suffix -net_name clknet_$suffix
  set buffer [[[net_driver [$iterm getNet]] getInst] getName]
  estimate_parasitics -placement
  while {[get_property [get_pins $pin] arrival_max_rise] > $target} {
    set upper [[[[net_driver $tap] getInst] findITerm A] getNet]
    if {$upper eq $clock_net} break
    disconnect_pin [$tap getName] $buffer/A
    set tap $upper
    connect_pin [$tap getName] $buffer/A
    estimate_parasitics -placement
  }
  puts "$pin on [$tap getName], latency [format %.1f [get_property [get_pins $pin] arrival_max_rise]] ps at the slow corner"
}

detailed_placement
estimate_parasitics -placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

report_clock_latency > $build/7_cts_latency.rpt
report_clock_skew >> $build/7_cts_latency.rpt
report_stage 7_cts_before_repair [slack_lines func]

# setup, then hold with the flat-timing margin
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 7_cts [concat [slack_lines func] \
  [list "utilization [format %.2f [expr {100 * [core_utilization]}]] %"]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/7_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/7_cts_hold.rpt

write_db $::env(DATABASE_OUT)
