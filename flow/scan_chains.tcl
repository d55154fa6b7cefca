proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the port at the root of a clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set net [[$inst findITerm CLK] getNet] }
      BUF* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

proc is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc domain_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst] && [clock_root [$inst findITerm CLK]] eq $clock} { lappend flops $inst }
  }
  return $flops
}

# a synchronizer's first stage samples an asynchronous input or another domain's flop
proc first_stage {inst} {
  global asynchronous_inputs
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] in $asynchronous_inputs}] }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set source [$driver getInst]
    if {[is_flop $source]} {
      return [expr {[clock_root [$source findITerm CLK]] ne [clock_root [$inst findITerm CLK]]}]
    }
    if {![string match {[BI][UN][FV]*} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc pin_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# flops sorted along one axis in 5 um steps, each step crossed in alternate directions
proc walk {flops axis reverse} {
  set along [expr {$axis eq "x" ? 0 : 1}]
  set keyed {}
  foreach inst $flops {
    set point [location $inst]
    set step [expr {int([lindex $point $along] / 5.0)}]
    if {$reverse} { set step [expr {-$step}] }
    set across [lindex $point [expr {1 - $along}]]
    lappend keyed [list $step [expr {$step % 2 ? -$across : $across}] $inst]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $entry 2}]
}

proc split_sorted {flops coordinate count} {
  set sorted [lmap entry [lsort -real -index 0 [lmap inst $flops {list [lindex [location $inst] $coordinate] $inst}]] {lindex $entry 1}]
  set parts {}
  set total [llength $sorted]
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $sorted [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
  }
  return $parts
}

# chains of equal length in bands across the die. With scan_in and scan_out on opposite edges
# a chain walks straight across, and with both on one edge it walks out and back in two lanes.
proc order_chains {flops ports} {
  lassign [pin_location "scan_in\[[lindex $ports 0]\]"] in_x in_y
  lassign [pin_location "scan_out\[[lindex $ports 0]\]"] out_x out_y
  set straight [expr {abs($out_x - $in_x) > abs($out_y - $in_y)}]
  if {$straight} {
    set bands [split_sorted $flops 1 [llength $ports]]
    set port_order [lsort -real -index 1 [lmap port $ports {list $port [lindex [pin_location "scan_in\[$port\]"] 1]}]]
  } else {
    set bands [split_sorted $flops 0 [llength $ports]]
    set port_order [lsort -real -index 1 [lmap port $ports {list $port [lindex [pin_location "scan_in\[$port\]"] 0]}]]
  }
  set chains {}
  foreach band $bands entry $port_order {
    if {$straight} {
      set chain [walk $band x [expr {$out_x < $in_x}]]
    } else {
      lassign [split_sorted $band 0 2] outward inward
      set from_top [expr {$in_y > [[[ord::get_db_block] getDieArea] yCenter] / 1000.0}]
      set chain [concat [walk $outward y $from_top] [walk $inward y [expr {!$from_top}]]]
    }
    for {set end [expr {[llength $chain] - 1}]} {$end > 0 && [first_stage [lindex $chain $end]]} {incr end -1} {}
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
    lappend chains [list [lindex $entry 0] $chain]
  }
  return $chains
}

proc stitch_chain {chain port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # the chain's end drives scan_out through a buffer, and the tie that held it low goes
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver [net_driver $old]
    if {[llength [$old getITerms]] == 1 && $driver ne ""} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  set end_net [odb::dbNet_create $block "scan_out_$port"]
  $scan_out connect $end_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $end_net
  lassign [[lindex $chain end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc connect_scan_enable {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  foreach inst [$block getInsts] {
    if {[is_flop $inst]} { [$inst findITerm SE] connect $enable }
  }
  global_connect
}
