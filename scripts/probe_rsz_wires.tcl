# Probe of a tool behaviour, run once outside the flow: on a routed database (STEM names its
# .odb, .sdc and .spef; the run record used the stock gcd design routed by the flow with the
# asap7 platform), count the nets with wires before and after a hold repair under incremental
# global routing, and the changed nets that are left without a wire.
# does the resizer under incremental global routing remove the wires of the nets it edits?
set p $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach f [glob $p/*RVT_FF_nldm*.lib* ] { read_liberty $f }
read_db $::env(STEM).odb
read_sdc $::env(STEM).sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(STEM).spef
set block [ord::get_db_block]
proc wired {} { set n 0; foreach net [$::block getNets] { if {[$net getWire] ne "NULL"} {incr n} }; return $n }
set states {}
foreach inst [$block getInsts] { dict set states $inst [list [$inst getLocation] [[$inst getMaster] getName]] }
set pins_before {}
foreach net [$block getNets] { dict set pins_before $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]] }
puts "nets [llength [$block getNets]] with wire [wired]"
remove_fillers
global_route -start_incremental
puts "after start_incremental: with wire [wired]"
repair_timing -hold -hold_margin 60 -allow_setup_violations
puts "after repair_hold: nets [llength [$block getNets]] with wire [wired]"
set changed {}
foreach inst [$block getInsts] {
  if {[dict exists $states $inst]} {
    lassign [dict get $states $inst] loc m
    if {$loc eq [$inst getLocation] && $m eq [[$inst getMaster] getName]} continue
  }
  foreach it [$inst getITerms] { if {[$it getNet] ne "NULL"} { dict set changed [$it getNet] 1 } }
}
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} { dict set changed $net 1 }
}
set sig 0; set wire 0; set nowire 0
foreach net [dict keys $changed] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  incr sig
  if {[$net getWire] eq "NULL"} { incr nowire } else { incr wire }
}
puts "changed signal nets $sig: with wire $wire, without $nowire"
