source flow/lib.tcl

read_db $build/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]

# area at the start of placement, each flop counted at its scan twin's size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of [list $inst]]}]
    continue
  }
  if {[regsub {^DFFHQN(x[0-9]+)} [$master getName] {SDFH\1} twin]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# outline, sized again once the taps are in
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
  set core_width [expr {0.432 * round(sqrt($core_area * $aspect_ratio) / 0.432)}]
  set core_height [expr {0.54 * round($core_area / $core_width / 0.54)}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]

  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
  }
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  source $platform_dir/openRoad/make_tracks.tcl

  # macros flush with the south edge, T0 and T1 facing across the tag channel and D0 and D1 across the target channel
  set macro_width 16.72
  set west_band [expr {$core_width - 4 * $macro_width - 2 * $channel_width - $back_to_back_gap - $east_band}]
  set x [expr {$core_margin + $west_band}]
  set gaps [list $channel_width $back_to_back_gap $channel_width 0]
  foreach {role pattern orientation} $macro_roles gap $gaps {
    set name [lsearch -inline -regexp [lmap inst [$block getInsts] {$inst getName}] $pattern]
    set inst [$block findInst $name]
    $inst setPlacementStatus NONE
    place_macro -macro_name $name -location [list $x $core_margin] -orientation $orientation
    set x [expr {$x + $macro_width + $gap}]
  }

  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
  set tap_area 0.0
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { set tap_area [expr {$tap_area + [area_of [list $inst]]}] }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# pins
place_level_pins $pin_sides

report_stage 2_floorplan [list \
  "core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um" \
  "cells [format %.1f $cell_area] um2 at scan size, macros [format %.1f $macro_area] um2, taps [format %.1f $tap_area] um2" \
  "utilization at scan size [format %.2f [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]] %" \
  "west band [format %.2f $west_band] um, channels [format %.2f $channel_width] um, east band [format %.2f $east_band] um" ]

write_db $build/2_floorplan.odb
