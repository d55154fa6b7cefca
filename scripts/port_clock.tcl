source flow/lib.tcl

proc setting {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set corner $::env(CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set netlist [setting NETLIST $build/final.v]
set spef [setting SPEF $build/final_$corner.spef]
set sdc [setting SDC constraints/$level.func.sdc]
set report [setting REPORT build/port_clock/${level}_$corner.rpt]

file mkdir [file dirname $report]
set output [open $report w]

proc note {line} {
  global output
  puts $line
  puts $output $line
  flush $output
}

proc fail {reason} {
  global level corner
  note "FAIL port clock $level $corner: $reason"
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

note "clock arrival at the port registers of $level, $corner corner"
set missing {}
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} { fail "missing [join $missing {, }]" }

suppress_msg 1212
foreach file [corner_libraries $kit_corner] {
  read_liberty $file
}
read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*.lib*]
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
if {$level eq "btb_top"} {
  read_liberty build/btb_bank/views/btb_bank_$corner.lib
}

set warnings [quietly {
  read_verilog $netlist
  link_design $level
  read_spef $spef
}]
if {[llength $warnings]} { fail "[lindex $warnings 0] ([llength $warnings] messages)" }

set ::clock_tree_built 1
set warnings [quietly { read_sdc $sdc }]
if {[llength $warnings]} { fail "[lindex $warnings 0] ([llength $warnings] messages)" }
suppress_msg 1010
note "netlist $netlist, parasitics $spef, constraints $sdc"

# a register belongs to an interface when a path joins its pins to one of the interface's ports
# without another register between; the clock pin's arrival is taken midway between early and late
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend values [expr {($late + $early) / 2}]
  }
  return $values
}

proc clock_pins {instances} {
  set pins {}
  foreach inst $instances {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} { lappend pins $pin }
    }
  }
  return $pins
}

set interfaces [dict get {
  btb_bank {req_* rsp_* upd_* sweep_*}
  btb_top {lookup_* pred_* upd_* ctx_* cfg_*}
} $level]

note ""
note [format "%-10s %-7s %9s %9s %9s %9s %8s" interface side registers insertion earliest latest spread]
set all {}
foreach pattern $interfaces {
  set inputs [get_ports -quiet $pattern -filter "direction == input"]
  set outputs [get_ports -quiet $pattern -filter "direction == output"]
  if {![llength $inputs] && ![llength $outputs]} { fail "no port matches $pattern" }
  foreach side {input output} {
    set ports [set ${side}s]
    if {![llength $ports]} continue
    if {$side eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set ends [lmap path $paths {get_property $path endpoint}]
    } else {
      set paths [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 100000]
      set ends [lmap path $paths {get_property $path startpoint}]
    }
    set registers {}
    foreach pin $ends {
      if {[get_property $pin is_port]} continue
      set inst [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $inst ref_name]]} continue
      lappend registers $inst
    }
    set registers [lsort -unique $registers]
    set pins [clock_pins $registers]
    if {![llength $pins]} { fail "no registers on the $side side of $pattern" }
    set values [arrivals $pins]
    if {$pattern ne "cfg_*"} { lappend all {*}$values }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    note [format "%-10s %-7s %9d %9.1f %9.1f %9.1f %8.1f" [string trimright $pattern *] $side \
      [llength $values] $mean $low $high [expr {$high - $low}]]
  }
}

# every interface but the register port is on clk
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
note [format "%-10s %-7s %9d %9.1f %9.1f %9.1f %8.1f" clk both [llength $all] $mean $low $high [expr {$high - $low}]]
note ""
note [format "largest distance from the mean: %.1f ps" [expr {max($high - $mean, $mean - $low)}]]
note "PASS port clock $level $corner"
