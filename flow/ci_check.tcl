source flow/lib.tcl
set mode $::env(MODE)

load_stage $build/5_global_place.odb $mode
set block [ord::get_db_block]

set failures {}

# every endpoint constrained, every input delayed, no loop (unmatched names are found in the log)
if {![check_setup -verbose]} { lappend failures "check_setup in $mode" }

# macros inside the core and clear of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]} { lappend failures "[$macro getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$macro getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend failures "[$macro getName] overlaps [$other getName]"
    }
  }
}

# every supply pin on its net, and the grid reaching every instance
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}

# the grid is judged with the cells on their rows, legalized here and not saved
detailed_placement
if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS $mode: constraints, macros and supplies"
