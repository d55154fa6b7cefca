set level $::env(LEVEL)
set out $::env(OUT)

read_db $::env(DATABASE)
set block [ord::get_db_block]

# netlist without taps, fill and decaps, which have no signal pins
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $physical [$master getName]]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} { dict set physical [$master getName] 1 }
}
write_verilog -remove_cells [dict keys $physical] $out/$level.v

# the hard bank's own chains, as traced in its netlist
set bank_chains {}
if {[info exists ::env(BANK_CHAINS)]} {
  set file [open $::env(BANK_CHAINS)]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line port flops inversion
    dict set bank_chains $port [list $flops $inversion]
  }
  close $file
}

# scan inputs, bank scan inputs and scan outputs reached from a net through buffers and
# inverters. Functional loads of a flop's output are passed over.
proc scan_loads {net} {
  set found {}
  set seen {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match {scan_in\[*\]} $pin]} { lappend found [list bank $iterm $inverted] }
      } elseif {[string match SDFH* [$master getName]]} {
        if {$pin eq "SI"} { lappend found [list flop $inst $inverted] }
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* [$master getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

# one chain from its scan input to its scan output: flops and the inversion between the ends
proc trace_chain {port} {
  global block bank_chains on_chain bank_entries
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set flops 0
  set inversion 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "[llength $loads] scan loads after $flops flops on net [expr {$net eq "NULL" ? "none" : [$net getName]}]"
    }
    lassign [lindex $loads 0] kind object inverted
    set inversion [expr {$inversion ^ $inverted}]
    switch $kind {
      port {
        if {$object ne "scan_out\[$port\]"} { error "reaches $object after $flops flops" }
        if {$flops == 0} { error "holds no flop" }
        return [list $flops $inversion]
      }
      flop {
        set name [$object getName]
        if {[dict exists $on_chain $name]} { error "meets $name a second time" }
        dict set on_chain $name $port
        incr flops
        set inversion [expr {!$inversion}]
        set net [[$object findITerm QN] getNet]
      }
      bank {
        set inst [$object getInst]
        regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> index
        if {![dict exists $bank_chains $index]} { error "enters [$inst getName] chain $index, which has no traced length" }
        if {[dict exists $bank_entries [$inst getName] $index]} { error "enters [$inst getName] chain $index a second time" }
        dict set bank_entries [$inst getName] $index $port
        lassign [dict get $bank_chains $index] bank_flops bank_inversion
        incr flops $bank_flops
        set inversion [expr {$inversion ^ $bank_inversion}]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { lappend ports $index }
}
set ports [lsort -integer $ports]

set on_chain {}
set bank_entries {}
set failures 0
set listing [open $out/chains.txt w]
foreach port $ports {
  if {[catch {trace_chain $port} result]} {
    puts "chain $port FAIL trace: $result"
    incr failures
  } else {
    lassign $result flops inversion
    puts "chain $port traced: $flops flops, inversion $inversion"
    puts $listing "$port $flops $inversion"
  }
}
close $listing

# full scan: every scan flop of this level on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set chained [dict size $on_chain]
puts "scan flops on chains: $chained of $scan_flops"
if {$chained != $scan_flops} {
  puts "FAIL [expr {$scan_flops - $chained}] scan flops are on no chain"
  incr failures
}

# every chain of every hard bank on one of this level's chains
set bank_total 0
set bank_entered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm "scan_in\[0\]"] eq "NULL"} continue
  incr bank_total [dict size $bank_chains]
  if {[dict exists $bank_entries [$inst getName]]} { incr bank_entered [dict size [dict get $bank_entries [$inst getName]]] }
}
if {$bank_total} {
  puts "bank chains on chains: $bank_entered of $bank_total"
  if {$bank_entered != $bank_total} {
    puts "FAIL [expr {$bank_total - $bank_entered}] bank chains are on no chain"
    incr failures
  }
}

if {![llength $ports]} {
  puts "FAIL no scan_in ports"
  incr failures
}

if {$failures} { exit 1 }
