source flow/lib.tcl

set build [file dirname $::env(DATABASE_OUT)]
set stem [file rootname $::env(DATABASE_OUT)]

# the base top, timed with the ECO bank's views in place of the base bank's
set ::clock_tree_built 1
read_db $::env(DATABASE)
suppress_message STA 1212
define_corners slow fast
foreach corner {slow fast} {
  set kit_corner [dict get {slow SS fast FF} $corner]
  foreach file [corner_libraries $kit_corner] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*.lib*]
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $::env(BANK_VIEWS)/btb_bank_$corner.lib
}
set_parasitics_model
keep_cells_out
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_sdc constraints/btb_top.func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(DATABASE)]_$corner.spef
}

# the port delays count from the register at the mean clock arrival, which the constraints
# pick when they are read, so they are read again with the parasitics in
read_sdc constraints/btb_top.func.sdc
set block [ord::get_db_block]

set before [slack_lines func]
set worst 0.0
foreach corner {slow fast} {
  foreach path {max min} {
    set worst [expr {min($worst, [sta::worst_slack_scene $corner $path])}]
  }
}

# repair only when the bank's new views break a path, with every unchanged cell locked
set repaired 0
if {$worst < 0.0} {
  set repaired 1
  set states {}
  foreach inst [$block getInsts] {
    dict set states $inst [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }

  remove_fillers
  global_route -start_incremental
  repair_setup
  repair_hold [expr {$hold_margin + 4}]

  dict for {inst state} $states {
    if {[lindex $state 0] eq "PLACED" && [[$inst getMaster] getName] eq [lindex $state 2]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst state} $states {
    if {[lindex $state 0] eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose

  # wires of nets whose pins are new, moved or resized
  set changed_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $states $inst]} {
      lassign [dict get $states $inst] status location master
      if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set changed_nets [$iterm getNet] 1 }
    }
  }
  foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} { dict set changed_nets $net 1 }
  }
  # the resizer removes the wires of every net that it edits (seen on a routed test block: 39
  # hold buffers, 78 nets left without a wire), so a changed net counts whether or not a wire
  # is left to remove here
  set rerouted 0
  set unwired 0
  foreach net [dict keys $changed_nets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    incr rerouted
    if {[$net getWire] eq "NULL"} {
      incr unwired
    } else {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "nets routed again: $rerouted ($unwired of them without a wire after the edits)"
  global_route -end_incremental -congestion_report_file $build/top_congestion.rpt
  detailed_route -output_drc $build/top_drc.rpt -verbose 1
  for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas -report_file $build/top_antennas_$round.rpt] == 0} break
    repair_antennas -iterations 5
    detailed_route -output_drc $build/top_drc_$round.rpt -verbose 1
  }

  set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  filler_placement $fillers
  check_placement -verbose
  global_connect
}

# database, DEF and netlist before extraction, which drops the router's patches
write_db $::env(DATABASE_OUT)
write_def $stem.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} $stem.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef ${stem}_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner ${stem}_$corner.spef
}
read_sdc constraints/btb_top.func.sdc
report_stage final [concat [list "repaired: $repaired" "with the ECO bank's views, before repair"] $before \
  [list "final"] [slack_lines func]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/final_hold.rpt
