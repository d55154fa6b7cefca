set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set build build/$level
source flow/$level/settings.tcl

proc corner_libraries {corner} {
  global platform_dir
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  return $files
}

# the rvt buffers serve only as the port driver, and the sram and bank views are read alike at every corner
proc read_corners {{corners {slow fast}}} {
  global platform_dir build level
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    foreach file [corner_libraries $kit_corner] {
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*.lib*]
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
    if {$level eq "btb_top"} {
      read_liberty -corner $corner build/btb_bank/views/btb_bank_$corner.lib
    }
  }
}

proc set_parasitics_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # clock trunks run on m5, which has under half the platform's blended clock resistance
  set_wire_rc -clock -layer M5
}

proc keep_cells_out {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}
}

proc load_stage {database mode} {
  global level min_routing_layer max_routing_layer min_clock_layer
  read_db $database
  read_corners
  set_parasitics_model
  keep_cells_out
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  read_sdc constraints/$level.$mode.sdc
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# the chains' flop-to-flop paths are timed only with scan_en high, so it is freed while hold is
# repaired and the shift paths are mended with the functional ones
# the test inputs are constants in the functional constraints, so the resizer would leave their
# nets unbuffered; they are freed while slew, capacitance and fanout are repaired
proc repair_design_all {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# a cloned clock gate was left without its clock pin, so the clock gates are held while setup
# is repaired
proc repair_setup {} {
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_dont_touch $clock_gates
  repair_timing -setup -repair_tns 100
  unset_dont_touch $clock_gates
}

# the test inputs' two states in the post-route hold mending: functional, both low, and shift,
# scan_en high with test_mode free as in the shift constraints, since a constant 1 on the clock
# gates' SE leaves the timer no clock through them and every gated flop untimed
proc set_scan_state {state} {
  if {$state} {
    set_case_analysis 1 [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
  } else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}

proc repair_hold {margin} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
}

# test_mode is a constant in the functional constraints, so neither buffer_ports nor the repairs
# give it a buffer, but it is timed in shift and must meet one at its pin
proc buffer_test_mode {} {
  set bterm [[ord::get_db_block] findBTerm test_mode]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set loads [get_pins -of_objects [get_nets test_mode] -filter "direction == input"]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net test_mode -load_pins $loads -location [list $x $y] \
    -buffer_name port_buf_test_mode
  puts "test_mode: buffer at the pin, [llength $loads] loads"
}

proc area_of {instances} {
  set area 0.0
  foreach inst $instances {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / 1e6}]
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  return [expr {[area_of [$block getInsts]] / $core_area}]
}

proc report_stage {name lines} {
  global build
  set file [open $build/$name.rpt w]
  foreach line $lines { puts $file $line }
  close $file
  foreach line $lines { puts $line }
}

# clk at the middle of its edge, every other pin on the edge of its interface
proc place_level_pins {pin_sides} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set groups {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    foreach {patterns side} $pin_sides {
      set matched 0
      foreach pattern $patterns {
        if {$pattern eq $direction || [string match $pattern $name]} { set matched 1 }
      }
      if {$matched} {
        dict lappend groups $side $name
        break
      }
    }
  }
  foreach {side names} $groups {
    if {[set index [lsearch -exact $names clk]] >= 0} {
      set x [expr {[$die xCenter] / 1000.0}]
      set y [expr {($side eq "top" ? [$die yMax] : [$die yMin]) / 1000.0}]
      place_pin -pin_name clk -layer M5 -location [list $x $y] -pin_size {0.024 0.096} -force_to_die_boundary
      set names [lreplace $names $index $index]
    }
    if {[llength $names]} {
      set_io_pin_constraint -pin_names $names -region $side:*
    }
  }
  place_pins -hor_layers M4 -ver_layers M5
}

# channels between macros or blocks that face each other, with the cell area placed in them
proc channel_report {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { lappend cells $inst }
  }
  set lines {}
  foreach a $macros {
    foreach b $macros {
      set p [$a getBBox]
      set q [$b getBBox]
      if {[$q xMin] >= [$p xMax] && [$q xMin] - [$p xMax] < 30000 && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
        set region [list [$p xMax] [expr {max([$p yMin], [$q yMin])}] [$q xMin] [expr {min([$p yMax], [$q yMax])}]]
      } elseif {[$q yMin] >= [$p yMax] && [$q yMin] - [$p yMax] < 30000 && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax]} {
        set region [list [expr {max([$p xMin], [$q xMin])}] [$p yMax] [expr {min([$p xMax], [$q xMax])}] [$q yMin]]
      } else {
        continue
      }
      lassign $region x1 y1 x2 y2
      if {$x2 <= $x1 || $y2 <= $y1} continue
      set area 0.0
      foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set area [expr {$area + [$box getDX] * [$box getDY] / 1e6}]
        }
      }
      set width [expr {min($x2 - $x1, $y2 - $y1) / 1000.0}]
      set total [expr {($x2 - $x1) * ($y2 - $y1) / 1e6}]
      lappend lines "channel [$a getName] to [$b getName]: [format %.2f $width] um wide, cells [format %.1f $area] of [format %.1f $total] um2 ([format %.0f [expr {100 * $area / $total}]] %)"
    }
  }
  return $lines
}

proc slack_lines {mode} {
  set lines {}
  foreach corner {slow fast} {
    set setup [expr {[sta::worst_slack_scene $corner max] * 1e12}]
    set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $corner min] * 1e12}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min] * 1e12}]
    lappend lines [format "%s %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
      $mode $corner $setup $setup_tns $hold $hold_tns]
  }
  return $lines
}
