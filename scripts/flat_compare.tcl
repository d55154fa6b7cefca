set ::env(LEVEL) btb_top
source flow/lib.tcl
package require json

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set corner $::env(CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
set step [setting STEP flat]
set top_netlist [setting TOP_NETLIST build/btb_top/final.v]
set bank_netlist [setting BANK_NETLIST build/btb_bank/final.v]
set top_spef [setting TOP_SPEF build/btb_top/final_$corner.spef]
set bank_spef [setting BANK_SPEF build/btb_bank/final_$corner.spef]
set bank_view [setting BANK_VIEW build/btb_bank/views/btb_bank_$corner.lib]
# a second view for hold only, read with -min while the first is read with -max
set bank_hold_view [setting BANK_HOLD_VIEW ""]
# the port budgets' reference register: "all" as the constraints find it, "top" among the top's own
set reference_from [setting REFERENCE all]
set sdc [setting SDC constraints/btb_top.func.sdc]
set results [setting RESULTS build/flat_compare]
set name [setting NAME func_$corner]
set path_count [setting PATHS 20]
set pairs_file $results/${name}.pairs
set report $results/${name}_$step.rpt

# the path reports append to the same file, so it is written in append mode
file mkdir $results
close [open $report w]
set output [open $report a]

proc note {line} {
  global output
  puts $line
  puts $output $line
  flush $output
}

proc fail {reason} {
  global corner step
  note "FAIL flat compare $step $corner: $reason"
  exit 1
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

proc part_of {name} {
  if {[regexp {^(u_bank[0-9]+)/} $name -> bank]} { return $bank }
  return top
}

# libraries
set inputs [list $top_netlist $top_spef $sdc]
if {$step eq "flat"} {
  lappend inputs $bank_netlist $bank_spef
} elseif {$step eq "hier"} {
  lappend inputs $bank_view $pairs_file
  if {$bank_hold_view ne ""} { lappend inputs $bank_hold_view }
} else {
  fail "STEP is flat or hier, not $step"
}
foreach file $inputs {
  if {![file readable $file]} { fail "missing $file" }
}

suppress_msg 1212
foreach file [corner_libraries $kit_corner] {
  read_liberty $file
}
read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*.lib*]
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
if {$step eq "hier" && $bank_hold_view ne ""} {
  read_liberty -max $bank_view
  read_liberty -min $bank_hold_view
} elseif {$step eq "hier"} {
  read_liberty $bank_view
}

# netlists and parasitics
note "flat compare, $step step, $corner corner"
if {$step eq "flat"} {
  set warnings [quietly {
    read_verilog $bank_netlist
    read_verilog $top_netlist
    link_design btb_top
  }]
  if {[llength $warnings]} { fail "link: [lindex $warnings 0]" }
  set banks [lmap inst [get_cells -filter "ref_name == btb_bank"] {get_full_name $inst}]
  lappend warnings {*}[quietly { read_spef $top_spef }]
  foreach bank $banks {
    lappend warnings {*}[quietly { read_spef -path $bank $bank_spef }]
  }
  if {[llength $warnings]} { fail "parasitics: [lindex $warnings 0]" }
  note "netlists $top_netlist, $bank_netlist"
  note "parasitics $top_spef, $bank_spef for each of $banks"
} else {
  set warnings [quietly {
    read_verilog $top_netlist
    link_design btb_top
    read_spef $top_spef
  }]
  if {[llength $warnings]} { fail "link or parasitics: [lindex $warnings 0]" }
  set banks [lmap inst [get_cells -filter "ref_name == btb_bank"] {get_full_name $inst}]
  note "netlist $top_netlist, parasitics $top_spef, bank view $bank_view"
}
if {[llength $banks] != 4} { fail "four btb_bank instances expected, found [llength $banks]" }

# with REFERENCE=top the registers inside the banks are hidden from the constraints' search
# for the reference register, as they are when the banks are timed by their views
set ::clock_tree_built 1
if {$reference_from eq "top"} {
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    lmap object [::sta::all_registers_flat {*}$args] {
      if {[string match u_bank*/* [get_full_name $object]]} continue
      set object
    }
  }
}
set warnings [quietly { read_sdc $sdc }]
if {$reference_from eq "top"} {
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
}
if {[llength $warnings]} { fail "constraints: [lindex $warnings 0]" }
suppress_msg 1010
note "constraints $sdc"
if {$step eq "hier"} {
  note "bank view [expr {$bank_hold_view eq "" ? $bank_view : "$bank_view (max), $bank_hold_view (min)"}]"
}

# port budgets count from this reference in both steps, and it differs between them
set reference [lindex [array names ::clock_arrival::chosen clk,*] 0]
set reference_pin $::clock_arrival::chosen($reference)
note [format "mean arrival of clk %.1f ps, port reference %s at %.1f ps" [mean_clock_arrival clk] [lindex [split $reference ,] 1] \
  [expr {([get_property $reference_pin arrival_max_rise] + [get_property $reference_pin arrival_min_rise]) / 2}]]
foreach {delay check} {max setup min hold} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  note [format "worst %s slack %.1f ps, %s to %s" $check [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# the port budgets show on the paths from the inputs and to the outputs
foreach {delay check} {max setup min hold} {
  foreach {kind options} [list from [list -from [all_inputs -no_clocks]] to [list -to [all_outputs]]] {
    set worst [lindex [find_timing_paths -path_delay $delay {*}$options -sort_by_slack -group_path_count 1] 0]
    if {$worst eq ""} continue
    note [format "worst %s slack %s the ports %.1f ps, %s to %s" $check $kind [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}

# one path as its parts: clock arrivals, data delays on each side of the bank pins, check and slack (ps)
proc path_terms {check path points} {
  set ps 1e12
  set launch_path [dict get $path source_clock_path]
  set capture_path [dict get $path target_clock_path]
  set edge [expr {[dict get [lindex $launch_path 0] arrival] * $ps}]
  set launch [expr {[dict get [lindex $launch_path end] arrival] * $ps - $edge}]
  set capture_start [expr {[dict get [lindex $capture_path 0] arrival] * $ps}]
  set capture [expr {[dict get [lindex $capture_path end] arrival] * $ps - $capture_start}]

  # the capture path is reported from its own edge, which is the next one for setup
  set capture_edge [expr {$check eq "setup" ? [get_property [get_clocks clk] period] : 0.0}]

  # the report gives the pessimism as it is added to the required time, so it is negative for hold
  set crpr [expr {($check eq "setup" ? 1 : -1) * [dict get $path crpr] * $ps}]
  set margin [expr {[dict get $path margin] * $ps}]
  set arrival [expr {[dict get $path data_arrival_time] * $ps}]
  set required [expr {[dict get $path required_time] * $ps}]
  set slack [expr {[dict get $path slack] * $ps}]

  # clock arrival at the first pin inside the launching or capturing bank
  set launch_pin $launch
  foreach point $launch_path {
    if {[part_of [dict get $point pin]] ne "top"} {
      set launch_pin [expr {[dict get $point arrival] * $ps - $edge}]
      break
    }
  }
  set capture_pin $capture
  foreach point $capture_path {
    if {[part_of [dict get $point pin]] ne "top"} {
      set capture_pin [expr {[dict get $point arrival] * $ps - $capture_start}]
      break
    }
  }

  # data: launching bank up to its last pin, the top, capturing bank from its first pin
  set first_part [part_of [lindex $points 0 0]]
  set last_part [part_of [lindex $points end 0]]
  set bank_out_end [expr {$edge + $launch}]
  set bank_in_start $arrival
  if {$first_part ne "top"} {
    foreach point $points {
      if {[part_of [lindex $point 0]] ne $first_part} break
      set bank_out_end [lindex $point 1]
    }
  }
  if {$last_part ne "top"} {
    foreach point [lreverse $points] {
      if {[part_of [lindex $point 0]] ne $last_part} break
      set bank_in_start [lindex $point 1]
    }
  }

  # transition just behind the last bank pin the data crosses
  set crossing_slew 0.0
  set previous top
  foreach point [dict get $path source_path] {
    set part [part_of [dict get $point pin]]
    if {$part ne $previous && [dict exists $point slew]} {
      set crossing_slew [expr {[dict get $point slew] * $ps}]
    }
    set previous $part
  }

  set bank_out [expr {$bank_out_end - $edge - $launch}]
  set top [expr {$bank_in_start - $bank_out_end}]
  set bank_in [expr {$arrival - $bank_in_start}]
  if {$check eq "setup"} {
    set uncertainty [expr {$capture_edge + $capture + $crpr - $margin - $required}]
  } else {
    set uncertainty [expr {$required - $capture_edge - $capture + $crpr - $margin}]
  }
  return [dict create launch $launch launch_pin $launch_pin capture $capture capture_pin $capture_pin \
    crpr $crpr margin $margin uncertainty $uncertainty bank_out $bank_out top $top bank_in $bank_in \
    slack $slack crossing_slew $crossing_slew]
}

# path ends as dicts of their JSON report, each with its data points {pin ps transition}
proc path_list {ends} {
  if {![llength $ends]} { return {} }
  sta::set_report_path_format json
  sta::redirect_string_begin
  sta::report_path_ends $ends
  set text [sta::redirect_string_end]
  sta::set_report_path_format full
  set paths [dict get [json::json2dict $text] checks]
  set list {}
  foreach path $paths end $ends {
    set points {}
    foreach point [get_property $end points] {
      regexp {^\S+ \S+ ([v^])} [$point tag] -> mark
      lappend points [list [get_full_name [$point pin]] [expr {[$point arrival] * 1e12}] \
        [expr {$mark eq "^" ? "rise" : "fall"}]]
    }
    dict set path points $points

    # the report rounds to four digits, so the totals are read from the path end
    dict set path data_arrival_time [$end data_arrival_time]
    dict set path required_time [$end data_required_time]
    dict set path slack [$end slack]
    lappend list $path
  }
  return $list
}

# the options that pick one path again: from a clock pin, through pins with their transitions, to a pin
proc path_options {delay from through to} {
  set options [list -path_delay $delay -from [get_pins $from] -group_path_count 1 -endpoint_path_count 1]
  foreach {pin transition} $through {
    lappend options -${transition}_through [get_pins $pin]
  }
  lappend options -[lindex $to 1]_to [get_pins [lindex $to 0]]
  return $options
}

if {$step eq "flat"} {
  set top_registers {}
  set bank_registers {}
  foreach inst [all_registers -clock clk -edge_triggered -cells] {
    if {[part_of [get_full_name $inst]] eq "top"} {
      lappend top_registers $inst
    } else {
      lappend bank_registers $inst
    }
  }
  set bank_inputs {}
  set bank_outputs {}
  foreach bank $banks {
    foreach pin [get_pins $bank/*] {
      if {[get_full_name $pin] eq "$bank/clk"} continue
      if {[get_property $pin direction] eq "input"} { lappend bank_inputs $pin } else { lappend bank_outputs $pin }
    }
  }
  note "registers of clk: top [llength $top_registers], banks [llength $bank_registers]"

  # the views are written with ideal transitions at the bank's pins, so the worst that the
  # top delivers over the four banks is kept for each input, for a view written to match
  set file [open $results/${name}.transitions w]
  set worst_input {0 none}
  foreach pin [get_pins [lindex $banks 0]/*] {
    if {[get_property $pin direction] ne "input"} continue
    set port [lindex [split [get_full_name $pin] /] 1]
    set transition 0.0
    foreach bank $banks {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet $bank/$port]] {
        if {[get_property $load direction] ne "input"} continue
        set transition [expr {max($transition, [get_property $load slew_max])}]
      }
    }
    puts $file [format "%s %.1f" $port $transition]
    if {$port ne "clk" && $transition > [lindex $worst_input 0]} { set worst_input [list $transition $port] }
    if {$port eq "clk"} { note [format "transition at the banks' first clock cell %.1f ps" $transition] }
  }
  close $file
  note [format "worst transition behind a bank input %.1f ps (%s)" {*}$worst_input]

  # the transition at every data input pin of every bank, against the slews a view may assume
  set slews {}
  foreach pin $bank_inputs {
    set transition 0.0
    foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
      if {[get_property $load direction] ne "input" || ![string match [part_of [get_full_name $pin]]/* [get_full_name $load]]} continue
      set transition [expr {max($transition, [get_property $load slew_max])}]
    }
    lappend slews $transition
  }
  set slews [lsort -real $slews]
  set line [format "bank data inputs %d, transition median %.1f, 95%% %.1f, max %.1f ps; over" [llength $slews] \
    [lindex $slews [expr {[llength $slews] / 2}]] [lindex $slews [expr {int(0.95 * [llength $slews])}]] [lindex $slews end]]
  foreach limit {100 150 200 250 320} {
    append line " $limit: [llength [lmap value $slews { if {$value <= $limit} continue; set value }]]"
  }
  note $line

  # the worst paths of each crossing
  set crossings [list \
    into [list -from $top_registers -through $bank_inputs -to $bank_registers] \
    "out of" [list -from $bank_registers -through $bank_outputs -to $top_registers] \
    across [list -from $bank_registers -through $bank_outputs -through $bank_inputs -to $bank_registers]]
  set found {}
  foreach {delay check} {max setup min hold} {
    foreach {kind options} $crossings {
      set ends [find_timing_paths -path_delay $delay {*}$options -group_path_count $path_count -endpoint_path_count 1]
      set ends [lrange [lsort -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
      }}} $ends] 0 $path_count-1]
      note "$check paths $kind a bank: [llength $ends]"

      # a new path search frees the path ends of the last one, so they are read out first
      foreach path [path_list $ends] {
        if {![dict exists $path source_clock] || ![dict exists $path target_clock]} continue
        if {[dict get $path source_clock] ne "clk" || [dict get $path target_clock] ne "clk"} continue
        lappend found [list $check $kind $path]
      }
      if {[llength $ends]} {
        note "worst $check path $kind a bank"
        report_checks -path_delay $delay {*}$options -format full_clock_expanded -fields {slew cap input_pins} -digits 1 >> $report
      }
    }
  }

  # with PER_PIN=1, also the worst path through every data pin of every bank
  if {[setting PER_PIN 0]} {
    foreach {delay check} {max setup min hold} {
      set kept 0
      foreach pin [concat $bank_inputs $bank_outputs] {
        if {[part_of [get_full_name $pin]] ni [setting PER_PIN_BANKS $banks]} continue
        set path [lindex [path_list [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1]] 0]
        if {$path eq ""} continue
        if {![dict exists $path source_clock] || ![dict exists $path target_clock]} continue
        if {[dict get $path source_clock] ne "clk" || [dict get $path target_clock] ne "clk"} continue
        set start [dict get $path startpoint]
        set end [dict get $path endpoint]
        if {[llength [get_ports -quiet $start]] || [llength [get_ports -quiet $end]]} continue
        if {([part_of $start] eq "top") == ([part_of $end] eq "top")} continue
        set kind [expr {[part_of $start] eq "top" ? "into" : "out of"}]
        lappend found [list $check "$kind pin" $path]
        incr kept
      }
      note "$check paths through single bank pins: $kept"
    }
  }

  # the bank pins that each path crosses, by their hierarchical names
  set picked {}
  foreach item $found {
    lassign $item check kind path
    set points [dict get $path points]
    set from [dict get [lindex [dict get $path source_clock_path] end] pin]
    set through [list [lindex $points 0 0] [lindex $points 0 2]]
    set boundary {}
    for {set index 1} {$index < [llength $points]} {incr index} {
      set before [lindex $points $index-1]
      set after [lindex $points $index]
      set outside [part_of [lindex $before 0]]
      set inside [part_of [lindex $after 0]]
      if {$outside eq $inside} continue
      set bank [expr {$outside eq "top" ? $inside : $outside}]
      set top_pin [expr {$outside eq "top" ? [lindex $before 0] : [lindex $after 0]}]
      set transition [lindex [expr {$outside eq "top" ? $before : $after}] 2]
      set net [get_nets -of_objects [get_pins $top_pin]]
      foreach pin [get_pins -of_objects $net] {
        if {[regexp "^$bank/\[^/\]+$" [get_full_name $pin]]} { lappend boundary [get_full_name $pin] $transition }
      }
    }
    set to [list [lindex $points end 0] [lindex $points end 2]]
    lappend picked [list $check $kind $path $from $through $boundary $to]
  }

  # the same paths again with every derate inside the banks set to 1, as the views are written
  foreach bank $banks {
    set cells [get_cells $bank/*]
    set nets [get_nets $bank/*]
    set_timing_derate -early 1.0 -cell_delay $cells
    set_timing_derate -late 1.0 -cell_delay $cells
    set_timing_derate -early 1.0 -cell_check $cells
    set_timing_derate -late 1.0 -cell_check $cells
    set_timing_derate -early 1.0 -net_delay $nets
    set_timing_derate -late 1.0 -net_delay $nets
  }
  set file [open $pairs_file w]
  foreach item $picked {
    lassign $item check kind path from through boundary to
    set delay [dict get {setup max hold min} $check]
    set terms [path_terms $check $path [dict get $path points]]
    set ends [find_timing_paths {*}[path_options $delay $from [concat $through $boundary] $to]]
    set plain_slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    puts $file [list check $check kind $kind start [dict get $path startpoint] end [dict get $path endpoint] \
      from $from through $through boundary $boundary to $to flat $terms plain_slack $plain_slack]
  }
  close $file
  note "pairs written to $pairs_file: [llength $picked]"
  exit 0
}

# hierarchical step: the same start and end pairs through the bank's view
set columns {check kind start end bank_pins
  flat_launch flat_launch_pin flat_capture flat_capture_pin flat_crpr flat_uncertainty flat_margin
  flat_bank_out flat_top flat_bank_in flat_crossing_slew flat_slack flat_slack_underated
  view_launch view_capture view_crpr view_uncertainty view_margin view_bank_out view_top view_crossing_slew view_slack
  slack_gap launch_clock capture_clock crpr uncertainty top_data bank_launch bank_capture derate_in_bank}
set table [open $results/$name.csv w]
puts $table [join $columns ,]

set file [open $pairs_file]
set records [split [string trim [read $file]] \n]
close $file
set reported 0
foreach record $records {
  set check [dict get $record check]
  set kind [dict get $record kind]
  set delay [dict get {setup max hold min} $check]
  set flat [dict get $record flat]
  set through {}
  set boundary [dict get $record boundary]
  set to [dict get $record to]

  # the view's clock pin stands for a launching bank, its data pin for a capturing bank
  set from [dict get $record from]
  if {[part_of $from] ne "top"} {
    set from [part_of $from]/clk
  } else {
    set through [dict get $record through]
  }
  if {[part_of [lindex $to 0]] ne "top"} {
    set to [lrange $boundary end-1 end]
    set boundary [lrange $boundary 0 end-2]
  }
  set ends [find_timing_paths {*}[path_options $delay $from [concat $through $boundary] $to]]
  if {![llength $ends]} {
    note "no hierarchical path for $check $kind [dict get $record start] to [dict get $record end]"
    continue
  }
  set path [lindex [path_list $ends] 0]
  set view [path_terms $check $path [dict get $path points]]
  if {$reported < 3} {
    report_checks {*}[path_options $delay $from [concat $through $boundary] $to] -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 1 >> $report
    incr reported
  }

  # each term's effect on the slack, view minus flat, so that they add up to the gap
  set sign [expr {$check eq "setup" ? 1 : -1}]
  set d {}
  foreach key {launch_pin launch capture_pin capture crpr uncertainty margin bank_out top bank_in slack} {
    dict set d $key [expr {[dict get $view $key] - [dict get $flat $key]}]
  }
  set launch_clock [expr {-$sign * [dict get $d launch_pin]}]
  set capture_clock [expr {$sign * [dict get $d capture_pin]}]
  set crpr [dict get $d crpr]
  set uncertainty [expr {-[dict get $d uncertainty]}]
  set top_data [expr {-$sign * [dict get $d top]}]
  set bank_launch [expr {-$sign * ([dict get $d launch] - [dict get $d launch_pin] + [dict get $d bank_out])}]
  set bank_capture [expr {$sign * ([dict get $d capture] - [dict get $d capture_pin] - [dict get $d bank_in]) \
    - [dict get $d margin]}]
  set plain [dict get $record plain_slack]
  set derate [expr {$plain eq "none" ? "" : [format %.1f [expr {$plain - [dict get $flat slack]}]]}]
  set bank_pins [join [lmap {pin transition} [dict get $record boundary] {set pin}] " "]
  set row [list $check $kind [dict get $record start] [dict get $record end] $bank_pins]
  foreach key {launch launch_pin capture capture_pin crpr uncertainty margin bank_out top bank_in crossing_slew slack} {
    lappend row [format %.1f [dict get $flat $key]]
  }
  lappend row [expr {$plain eq "none" ? "" : [format %.1f $plain]}]
  foreach key {launch capture crpr uncertainty margin bank_out top crossing_slew slack} {
    lappend row [format %.1f [dict get $view $key]]
  }
  foreach value [list [dict get $d slack] $launch_clock $capture_clock $crpr $uncertainty $top_data \
    $bank_launch $bank_capture] {
    lappend row [format %.1f $value]
  }
  lappend row $derate
  puts $table [join [lmap value $row {expr {[string match {*[, ]*} $value] ? "\"$value\"" : $value}}] ,]
}
close $table
note "table written to $results/$name.csv"
