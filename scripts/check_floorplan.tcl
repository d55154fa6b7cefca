set level $::env(LEVEL)
source flow/$level/settings.tcl
source flow/scan_chains.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc microns {value} { return [expr {$value / 1000.0}] }

# targets of the specification
set max_slvt_share 0.35
if {$level eq "btb_bank"} {
  set target_utilization 0.54
  set target_aspect 1.6
  set target_layers {M1 M6}
  set target_supply {M6}
  set target_chains {clk 4}
} else {
  set target_utilization 0.52
  set target_aspect 2.0
  set target_layers {M1 M7}
  set target_supply {M7 M8 M9}
  set target_chains {clk 3 cfg_clk 1}
  set max_channel 12.0
}

# settings against targets
check {abs($utilization - $target_utilization) < 1e-6} "utilization setting $utilization"
check {abs($aspect_ratio - $target_aspect) < 1e-6} "aspect setting $aspect_ratio"
check {$max_routing_layer eq [lindex $target_layers 1]} "signal layers up to $max_routing_layer"
check {$top_supply_layer eq [lindex $target_supply end]} "supply up to $top_supply_layer"

# a routed database has wires on most of its signal nets
set signal_nets 0
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} { lappend routed_nets $net }
}
set routed [expr {[llength $routed_nets] > $signal_nets / 2}]

# outline and utilization of the placed level: cells, taps, macros and blocks over the core
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
check {abs($aspect - $target_aspect) / $target_aspect < 0.02} "core [microns [$core dx]] x [microns [$core dy]] um, aspect [format %.3f $aspect]"
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed [expr {$placed_area / $core_area}]
if {$routed} {
  puts "utilization [format %.2f [expr {100 * $placed}]] % when routed, held to the starting target only when placed"
} else {
  check {abs($placed - $target_utilization) <= 0.01} "utilization [format %.2f [expr {100 * $placed}]] %"
}

# macros and keep-outs
set halo [expr {round($macro_halo * 1000)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  check $inside "[$macro getName] inside the core"
  set intruders 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $halo && [$r xMax] > [$box xMin] - $halo && [$r yMin] < [$box yMax] + $halo && [$r yMax] > [$box yMin] - $halo} {
      incr intruders
    }
  }
  check {$intruders == 0} "[$macro getName] keeps a [format %.1f $macro_halo] um row-free halo"
}
set role_inst {}
foreach {role pattern orientation} $macro_roles {
  set found [lsearch -all -inline -regexp [lmap inst $macros {$inst getName}] $pattern]
  check {[llength $found] == 1} "one macro for $role"
  if {[llength $found] != 1} continue
  set inst [$block findInst [lindex $found 0]]
  set placed_as [$inst getOrient]
  dict set role_inst $role $inst
  check {$placed_as eq $orientation} "$role [$inst getName] placed $placed_as"
}

# channels
if {$level eq "btb_bank"} {
  foreach {west east} {T0 T1 D0 D1} {
    set gap [microns [expr {[[[dict get $role_inst $east] getBBox] xMin] - [[[dict get $role_inst $west] getBBox] xMax]}]]
    check {abs($gap - $channel_width) < 0.5} "$west to $east channel [format %.2f $gap] um"
  }
  foreach role {T0 T1 D0 D1} {
    set box [[dict get $role_inst $role] getBBox]
    check {[$box yMin] == [$core yMin]} "$role flush with the south core edge"
    set address [[[dict get $role_inst $role] findITerm {addr_in[0]}] getBBox]
    check {[$address yMin] > ([$box yMin] + [$box yMax]) / 2} "$role address pins at the north end"
  }
} else {
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "btb_bank"} { lappend banks $inst }
  }
  check {[llength $banks] == 4} "four banks"
  foreach a $banks {
    foreach b $banks {
      if {[$a getName] >= [$b getName]} continue
      set p [$a getBBox]
      set q [$b getBBox]
      set x_gap [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax])}]
      set y_gap [expr {max([$q yMin] - [$p yMax], [$p yMin] - [$q yMax])}]
      if {$x_gap >= 0 && $y_gap < 0} { set gap $x_gap } elseif {$y_gap >= 0 && $x_gap < 0} { set gap $y_gap } else continue
      check {[microns $gap] <= $max_channel} "[$a getName] to [$b getName] channel [format %.2f [microns $gap]] um"
    }
  }
}

# pin sides
set die [$block getDieArea]
set pin_count {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  set side ""
  foreach {patterns wanted} $pin_sides {
    foreach pattern $patterns {
      if {$pattern eq $direction || [string match $pattern $name]} { set side $wanted }
    }
    if {$side ne ""} break
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    check 0 "$name placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  switch [list [expr {[$box xMin] <= [$die xMin]}] [expr {[$box xMax] >= [$die xMax]}] [expr {[$box yMin] <= [$die yMin]}] [expr {[$box yMax] >= [$die yMax]}]] {
    {1 0 0 0} { set edge left }
    {0 1 0 0} { set edge right }
    {0 0 1 0} { set edge bottom }
    {0 0 0 1} { set edge top }
    default { set edge none }
  }
  if {$edge ne $side} { check 0 "$name on the $side edge, found $edge" }
  if {$name eq "clk"} {
    check {abs(([$box xMin] + [$box xMax]) / 2 - [$die xCenter]) < 0.05 * [$die dx]} "clk at the middle of the $side edge"
  }
  dict incr pin_count $edge
}
check {![dict exists $pin_count none]} "every pin on its edge: [dict get $pin_count]"

# scan chains: traced from scan_in through SI and QN, through buffers, to scan_out
proc loads_through_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
  }
  return $found
}

set stitched 0
set chain_count {}
foreach {clock ports} $scan_chains {
  foreach port $ports {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set chain {}
    set end ""
    while {$net ne "NULL" && [llength $chain] < 100000} {
      set next ""
      foreach load [loads_through_buffers $net] {
        if {[string match *BTerm* $load]} {
          if {[$load getName] eq "scan_out\[$port\]"} { set end $load }
        } elseif {[[$load getMTerm] getName] eq "SI" && [is_flop [$load getInst]]} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || $end ne ""} break
      lappend chain $next
      set net [[$next findITerm QN] getNet]
    }
    check {$end ne "" && [llength $chain] > 0} "chain $port reaches scan_out\[$port\] through [llength $chain] flops"
    set domains [lsort -unique [lmap inst $chain {clock_root [$inst findITerm CLK]}]]
    check {$domains eq [list $clock]} "chain $port in clock domain $domains"
    if {[llength $chain]} {
      check {![first_stage [lindex $chain end]]} "chain $port ends on [[lindex $chain end] getName], no synchronizer first stage"
    }
    dict incr chain_count $clock
    incr stitched [llength $chain]
  }
}
check {$chain_count eq $target_chains} "chains by domain: $chain_count"
set flops 0
foreach inst [$block getInsts] {
  if {[is_flop $inst]} { incr flops }
}
check {$stitched == $flops} "$stitched of $flops scan flops on chains"
check {[llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]] == 0} "no flop without scan"

# slvt share of the cells, without taps, fillers and macros
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {double($slvt) / $cells}]
check {$share <= $max_slvt_share} "slvt share [format %.1f [expr {100 * $share}]] % ($slvt of $cells cells)"

# routing layers, once the level is routed: every layer that a signal or clock wire or via reaches
set top_layer [lindex $target_layers 1]
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set above {}
set decoder [odb::dbWireDecoder]
foreach net $routed_nets {
  set layers {}
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend layers [[$decoder getVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
      lappend layers [$decoder getLayer]
    }
  }
  foreach layer [lsort -unique $layers] {
    if {[$layer getRoutingLevel] > $top_level} { dict lappend above [$layer getName] [$net getName] }
  }
}
if {[llength $routed_nets]} {
  set found [lmap {layer nets} $above {format "%s (%d nets, first %s)" $layer [llength $nets] [lindex $nets 0]}]
  check {![dict size $above]} "signal and clock wires of [llength $routed_nets] nets up to $top_layer[expr {[llength $found] ? ", found above on [join $found {, }]" : ""}]"
} else {
  puts "no routed nets, so the routing layers are left to the routed database"
}

# supply layers
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { lappend supply_layers [[$wire getTechLayer] getName] }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check {[lindex [lsort -dictionary $supply_layers] end] eq [lindex $target_supply end]} "supply grid on $supply_layers"
foreach layer $target_supply {
  check {$layer in $supply_layers} "supply straps on $layer"
}

puts [expr {$failures ? "FAIL $failures checks" : "PASS all checks"}]
if {$failures} { exit 1 }
