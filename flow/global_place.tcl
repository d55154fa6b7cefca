source flow/lib.tcl
source flow/scan_chains.tcl

load_stage $build/4_scan.odb func
set block [ord::get_db_block]

# one tie cell for each load
set tie_library [get_name [get_property [lindex [get_lib_cells */TIELOx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout $tie_library/TIELOx1_ASAP7_75t_L/L
repair_tie_fanout $tie_library/TIEHIx1_ASAP7_75t_L/H

# pins follow a first placement, then the timing-driven placement
global_placement -skip_io -density $placement_density
place_level_pins $pin_sides
global_placement -timing_driven -density $placement_density

# chains by location, each in one clock domain
set listing [open $build/scan_chains.txt w]
foreach {clock ports} $scan_chains {
  foreach {port chain} [concat {*}[order_chains [domain_flops $clock] $ports]] {
    stitch_chain $chain $port
    puts $listing "chain $port clock $clock flops [llength $chain]"
    foreach inst $chain { puts $listing "  [$inst getName]" }
  }
}
close $listing
connect_scan_enable

# the scan ports move to the ends of their chains
place_level_pins $pin_sides

estimate_parasitics -placement
report_stage 5_global_place [concat \
  [list "utilization [format %.2f [expr {100 * [core_utilization]}]] %"] \
  [slack_lines func] [channel_report]]

write_db $build/5_global_place.odb
