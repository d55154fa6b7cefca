source flow/lib.tcl
source flow/scan_chains.tcl

load_stage $build/4_scan.odb func
set block [ord::get_db_block]

# one tie cell for each load
set tie_library [get_name [get_property [lindex [get_lib_cells */TIELOx1_ASAP7_75t_L] 0] library]]
repair_tie_fanout $tie_library/TIELOx1_ASAP7_75t_L/L
repair_tie_fanout $tie_library/TIEHIx1_ASAP7_75t_L/H

# registers held east of the bank block during global placement, in rows of eight
set held {}
if {[llength $east_registers]} {
  set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "btb_bank"} continue
    set inst
  }]
  set east [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] xMax}]]
  set south [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
  set north [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
  set anchor_x [expr {$east + 6000}]
  set anchor_y [expr {($south + $north) / 2}]
  foreach inst [$block getInsts] {
    foreach pattern $east_registers {
      if {[string match $pattern [$inst getName]]} {
        set index [llength $held]
        $inst setLocation [expr {$anchor_x + ($index % 8) * 1600}] [expr {$anchor_y + ($index / 8) * 270}]
        $inst setPlacementStatus FIRM
        lappend held $inst
        break
      }
    }
  }
  puts "[llength $held] registers held east of the bank block"
}

# pins follow a first placement, then the timing-driven placement
global_placement -skip_io -density $placement_density
place_level_pins $pin_sides
global_placement -timing_driven -density $placement_density
foreach inst $held { $inst setPlacementStatus PLACED }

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
