set ::env(LEVEL) btb_top
source flow/lib.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set corner $::env(CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set top_netlist [setting TOP_NETLIST build/btb_top/final.v]
set bank_netlist [setting BANK_NETLIST build/btb_bank/final.v]
set top_spef [setting TOP_SPEF build/btb_top/final_$corner.spef]
set bank_spef [setting BANK_SPEF build/btb_bank/final_$corner.spef]
set sdc [setting SDC constraints/btb_top.func.sdc]
set report [setting REPORT build/flat_timing/$corner.rpt]
# PARASITICS=none times the netlists without wire parasitics, for runs before extraction
set parasitics [setting PARASITICS spef]

# the path reports append to the same file, so it is written in append mode
file mkdir [file dirname $report]
close [open $report w]
set output [open $report a]

proc note {line} {
  global output
  puts $line
  puts $output $line
  flush $output
}

proc fail {reason} {
  global corner
  note "FAIL flat timing $corner: $reason"
  exit 1
}

proc first_of {messages} {
  set count [llength $messages]
  return "[lindex $messages 0][expr {$count > 1 ? " and [expr {$count - 1}] more" : ""}]"
}

# messages of the reader or the linker mean that the design is not what was given
proc quietly {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {$code} { lappend warnings $message }
  return $warnings
}

set problems {}
note "flat timing at the $corner corner"
note "netlists $top_netlist, $bank_netlist"

# inputs
set inputs [list $top_netlist $bank_netlist $sdc]
if {$parasitics eq "spef"} {
  lappend inputs $top_spef $bank_spef
} elseif {$parasitics ne "none"} {
  fail "PARASITICS is spef or none, not $parasitics"
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} { fail "missing [join $missing {, }]" }

# libraries: the corner's cells, the rvt port driver and the sram; the bank is linked from its netlist
suppress_msg 1212
foreach file [corner_libraries $kit_corner] {
  read_liberty $file
}
read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*.lib*]
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

set warnings [quietly {
  read_verilog $bank_netlist
  read_verilog $top_netlist
  link_design btb_top
}]
if {[llength $warnings]} { fail "link: [first_of $warnings]" }
set banks [lmap inst [get_cells -filter "ref_name == btb_bank"] {get_full_name $inst}]
if {[llength $banks] != 4} { fail "four btb_bank instances expected, found [llength $banks]" }
note "banks $banks linked from their netlist"

# parasitics of the top, then of each copy of the bank
if {$parasitics eq "spef"} {
  set warnings [quietly { read_spef $top_spef }]
  foreach bank $banks {
    lappend warnings {*}[quietly { read_spef -path $bank $bank_spef }]
  }
  if {[llength $warnings]} { fail "parasitics: [first_of $warnings]" }

  # a driver without parasitics is allowed only where nothing loads it (unused sram outputs, spare ties)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set lines [split [sta::redirect_string_end] \n]
  set partial_line [lsearch -glob $lines "Found * partially unannotated drivers."]
  set loaded {}
  set unannotated 0
  foreach name [lrange $lines 1 $partial_line-1] {
    set name [string trim $name]
    if {$name eq ""} continue
    incr unannotated
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  set partial [lmap line [lrange $lines $partial_line+1 end] {
    if {[regexp {^ (\S+)$} $line -> name]} { set name } else continue
  }]
  note "parasitics $top_spef, $bank_spef for each bank"
  note "drivers without parasitics $unannotated, of which loaded [llength $loaded], partly annotated [llength $partial]"
  if {[llength $loaded]} { lappend problems "[llength $loaded] loaded drivers without parasitics ([lindex $loaded 0])" }
  if {[llength $partial]} { lappend problems "[llength $partial] drivers partly annotated ([lindex $partial 0])" }
} else {
  note "no parasitics read, a development run"
}

# the port budgets count from the mean arrival of the top's own registers, as at sign-off,
# where each bank is a macro; the banks' registers are hidden while the constraints are read
set ::clock_tree_built 1
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  lmap object [::sta::all_registers_flat {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] in $::banks} continue
    set object
  }
}
read_sdc $sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
note "constraints $sdc"

# clk and cfg_clk share no period, which the path search repeats; their crossings are bounded by set_max_delay
suppress_msg 1010

proc part_of {name} {
  global banks
  foreach bank $banks {
    if {[string match $bank/* $name]} { return $bank }
  }
  return top
}

# clock balance of clk: every bank's registers against the top's own, midway between early and late
set sums {}
set unclocked {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set part [part_of [get_full_name $inst]]
  set kind [expr {[string match fakeram* [get_property $inst ref_name]] ? "srams" : "flops"}]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [expr {($late + $early) / 2}]
  dict update sums $part entry {
    dict incr entry $kind,count
    dict set entry $kind,total [expr {[dict exists $entry $kind,total] ? [dict get $entry $kind,total] + $arrival : $arrival}]
  }
}
note ""
note "mean arrival of clk (ps)"
note [format "%-8s %6s %8s %8s %6s %8s" part flops arrival "to top" srams arrival]
set top_mean [expr {[dict get $sums top flops,total] / [dict get $sums top flops,count]}]
foreach part [concat top $banks] {
  set entry [dict get $sums $part]
  set mean [expr {[dict get $entry flops,total] / [dict get $entry flops,count]}]
  set sram_mean [expr {[dict get $entry srams,total] / [dict get $entry srams,count]}]
  note [format "%-8s %6d %8.1f %+8.1f %6d %8.1f" $part [dict get $entry flops,count] $mean \
    [expr {$mean - $top_mean}] [dict get $entry srams,count] $sram_mean]
}
if {[llength $unclocked]} {
  note "registers of clk without an arrival: [first_of $unclocked]"
  lappend problems "[llength $unclocked] registers of clk without an arrival"
}

# every endpoint by the parts in which its worst path starts and ends
set rows [list "top top"]
foreach bank $banks {
  lappend rows "top $bank" "$bank $bank" "$bank top"
}
set worst {}
set counts {}
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1000000] {
    set key [list [part_of [get_full_name [get_property $end startpoint]]] [part_of [get_full_name [get_property $end endpoint]]]]
    if {$key ni $rows} { lappend rows $key }
    set slack [get_property $end slack]
    if {![dict exists $worst $delay $key]} { dict set worst $delay $key [list $slack [get_property $end endpoint]] }
    dict incr counts $delay,$key
    if {$slack < 0} { dict incr counts $delay,$key,failing }
  }
}
note ""
note "endpoints by where their worst path starts and ends (slack in ps)"
note [format "%-18s %9s %9s %8s %9s %9s %8s" "from to" setup endpoints failing hold endpoints failing]
foreach key $rows {
  set line [format "%-18s" [join $key " to "]]
  foreach delay {max min} {
    if {[dict exists $worst $delay $key]} {
      append line [format " %9.1f %9d %8d" [lindex [dict get $worst $delay $key] 0] \
        [dict get $counts $delay,$key] [expr {[dict exists $counts $delay,$key,failing] ? [dict get $counts $delay,$key,failing] : 0}]]
    } else {
      append line [format " %9s %9s %8s" - 0 0]
    }
  }
  note $line
}

# totals
set setup [worst_slack -max]
set hold [worst_slack -min]
note ""
note [format "setup wns %.1f ps tns %.1f ps" $setup [total_negative_slack -max]]
note [format "hold wns %.1f ps tns %.1f ps" $hold [total_negative_slack -min]]

# paths: the worst of the level, then the worst into, inside and out of the banks
proc crossing {from to} {
  if {$from eq $to} { return [expr {$from eq "top" ? "top" : "inside"}] }
  return [expr {$from eq "top" ? "into" : "out of"}]
}
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  note "\nworst $check paths"
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  foreach kind {into inside "out of"} {
    set found {}
    dict for {key entry} [dict get $worst $delay] {
      if {[crossing {*}$key] eq $kind && (![llength $found] || [lindex $entry 0] < [lindex $found 0])} { set found $entry }
    }
    if {![llength $found]} continue
    note "\nworst $check path $kind a bank"
    report_checks -path_delay $delay -to [lindex $found 1] -format full_clock_expanded -fields {slew cap fanout} \
      -digits 1 >> $report
  }
}

set result [format "setup wns %.1f ps, hold wns %.1f ps" $setup $hold]
if {$parasitics eq "none"} { append result ", without parasitics" }
if {$setup < 0 || $hold < 0 || [llength $problems]} { fail [join [concat [list $result] $problems] {; }] }
note "PASS flat timing $corner: $result"
