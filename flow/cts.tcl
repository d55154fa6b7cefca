source flow/lib.tcl
source flow/scan_chains.tcl

# reports go beside the output database
set build [file dirname $::env(DATABASE_OUT)]

load_stage $::env(DATABASE) func
estimate_parasitics -placement
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# the tree builder would give the macros a tree of their own, clocked far from the registers,
# so their clock pins leave the net here and are hung on the tree below
set sram_pins {}
set bank_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "btb_bank"} {
    lappend bank_pins $iterm
  } else {
    lappend sram_pins $iterm
  }
}
foreach iterm [concat $sram_pins $bank_pins] { $iterm disconnect }

# trunk from the clock pin to the middle of the bank block, where the banks' pins and the
# register tree's root meet. Without it the root sits at the sinks' centre on one long
# unbuffered wire from the pin. The trunk uses a cell that the tree builder does not, since it
# leaves alone a net that one of its own buffers drives (CTS-0105).
set root_net $clock_net
if {$clock_trunk_buffers > 0} {
  set banks [lmap iterm $bank_pins {$iterm getInst}]
  set west [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
  set east [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
  set south [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
  set north [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
  set center_x [expr {($west + $east) / 2.0}]
  set center_y [expr {($south + $north) / 2.0}]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  for {set stage 1} {$stage <= $clock_trunk_buffers} {incr stage} {
    estimate_parasitics -placement
    set x [expr {($pin_x + ($center_x - $pin_x) * $stage / $clock_trunk_buffers) / 1000.0}]
    set y [expr {($pin_y + ($center_y - $pin_y) * $stage / $clock_trunk_buffers) / 1000.0}]
    set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [$root_net getName] -location [list $x $y] \
      -buffer_name clktrunk_$stage -net_name clknet_trunk_$stage]
    set root_net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
  }
}

# with its roots named, the builder gives a tree only to the nets listed, so the gated nets
# behind the clock gates and the register port's clock are named too
set tree_nets [list [$root_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port {cfg_clk} {
  if {[$block findBTerm $port] ne "NULL"} { lappend tree_nets [[[$block findBTerm $port] getNet] getName] }
}

# tree; the dummy loads are left out because the builder finds no master for a cell of the
# second corner's libraries (CTS-0118). Leaf clusters are kept small, since a leaf buffer
# legalised 30 um from 16 sinks gave 86 ps of clock slew at the typical corner.
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} -sink_clustering_enable -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 -repair_clock_nets -dont_use_dummy_load
set register_roots [lmap iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] } else continue
}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# each bank's clock pin gets a buffer at the pin on the trunk's end
foreach iterm $bank_pins {
  lassign [$iterm getAvgXY] found x y
  set name [[$iterm getInst] getName]
  $iterm connect $root_net
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$root_net getName] -load_pins [list $name/clk] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_$name -net_name clknet_$name
}

# the register tree is held back, a buffer at a time, until the top's registers are clocked
# no earlier than the banks' registers behind their own trees (insertion from the slow view)
if {[llength $bank_pins]} {
  set insertion [string trim [read_file build/btb_bank/views/btb_bank_slow.insertion]]
  for {set delay 0} {$delay < 16} {incr delay} {
    estimate_parasitics -placement
    set bank_arrivals [lmap iterm $bank_pins {get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise}]
    set bank_registers [expr {[tcl::mathop::+ {*}$bank_arrivals] / [llength $bank_arrivals] + $insertion}]
    set registers [mean_clock_arrival clk slow]
    puts [format "register tree delay %d: top registers %.1f ps, bank registers %.1f ps at the slow corner" \
      $delay $registers $bank_registers]
    if {$registers >= $bank_registers - 10} break
    estimate_parasitics -placement
    set first [lindex $register_roots 0]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_full_name [get_nets -of_objects [get_pins $first]]] \
      -load_pins $register_roots -location [list [expr {$center_x / 1000.0}] [expr {$center_y / 1000.0}]] \
      -buffer_name clkdelay_$delay -net_name clknet_delay_$delay
  }
}

# leaves of the register tree: buffers that reach the tree's root through buffers alone
set leaves {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  set upper $net
  while {$upper ne $root_net} {
    set source [net_driver $upper]
    if {$source eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
    set upper [[[$source getInst] findITerm A] getNet]
  }
  if {$upper eq $root_net} { dict set leaves [[net_driver $net] getInst] $net }
}

# each sram clock pin gets a buffer of its own at the pin, hung on the register tree above the
# nearest register leaf. The tap moves up the tree until the sram is clocked at least
# sram_advance ps ahead of the registers' mean: the read data feeds the way compare, the
# bank's longest stage, while the address and enable paths into the srams have over 600 ps
# to spare.
set sram_advance 60
estimate_parasitics -placement
set target [expr {[mean_clock_arrival clk slow] - $sram_advance}]
foreach iterm $sram_pins {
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
    if {$upper eq $root_net} break
    disconnect_pin [$tap getName] $buffer/A
    set tap $upper
    connect_pin [$tap getName] $buffer/A
    estimate_parasitics -placement
  }
  puts "$pin on [$tap getName], latency [format %.1f [get_property [get_pins $pin] arrival_max_rise]] ps at the slow corner"
}

# clock nets whose driver stands far from its registers: the builder's branch buffers drive
# some scattered groups behind the clock gates directly, which gave up to 93 ps of clock slew
# at the typical corner once the bank was routed (run 07), and a post-route stage then had to
# buffer 61 such nets (run 10). Here each gets a buffer at its registers' centre before
# legalisation, as at the top. Limit: a BUFx8 leaf drives its registers through at most
# far_distance of wire; at 10 um on M5 that is under 2 fF and 1 ps of wire delay, so the
# leaf's slew stays its own (about 20 ps for a dozen registers at the slow corner, against
# 60 ps at the typical one).
# The limit here is 8 um, under the post-route stage's 10 um, because legalisation moved leaf
# buffers by up to 2.5 um and run 21's post-route stage found three nets at 10.1 to 10.5 um.
set far_distance 8.0
set far_count 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $sinks] / 1000.0}]
  set center_y [expr {$sum_y / [llength $sinks] / 1000.0}]
  lassign [$driver getAvgXY] found x y
  set distance [expr {abs($x / 1000.0 - $center_x) + abs($y / 1000.0 - $center_y)}]
  if {$distance <= $far_distance} continue
  set pins [lmap iterm $sinks {string cat [[$iterm getInst] getName]/CLK}]
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins $pins \
    -location [list $center_x $center_y] -buffer_name clkleaf_$far_count -net_name clknet_leaf_$far_count
  puts [format "%s: leaf buffer for %d registers %.1f um from the driver" [$net getName] [llength $sinks] $distance]
  incr far_count
}
puts "clock nets given a leaf buffer at their registers: $far_count"

# a BUFx8 of the builder that drives more than 16 registers is made a BUFx12: in run 21 one
# with 23 registers 4.6 um away gave 61.2 ps of clock slew at the typical corner once routed,
# and the other leaves, with 16 or fewer, stayed under 60 ps
set strong_count 0
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers <= 16} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ne "BUFx8_ASAP7_75t_L"} continue
  $inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  incr strong_count
}
puts "leaf buffers with more than 16 registers made BUFx12: $strong_count"

detailed_placement
estimate_parasitics -placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

report_clock_latency > $build/7_cts_latency.rpt
report_clock_skew >> $build/7_cts_latency.rpt
report_stage 7_cts_before_repair [slack_lines func]

# setup, then hold with the flat-timing margin
repair_setup
detailed_placement
estimate_parasitics -placement
repair_hold $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 7_cts [concat [slack_lines func] \
  [list "clock nets given a leaf buffer at their registers: $far_count"] \
  [list "leaf buffers with more than 16 registers made BUFx12: $strong_count"] \
  [list "utilization [format %.2f [expr {100 * [core_utilization]}]] %"]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/7_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/7_cts_hold.rpt

write_db $::env(DATABASE_OUT)
