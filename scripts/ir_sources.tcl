# supply feed points of the top: the chip grid's bumps land on the top's m9 straps, modelled as
# one point every 50 um along each strap, starting 25 um from the strap's south end
read_db $::env(DATABASE)
set block [ord::get_db_block]
set pitch 50.0
set first 25.0

foreach net_name {VDD VSS} {
  set points {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
      set south [expr {[$box yMin] / 1000.0}]
      set north [expr {[$box yMax] / 1000.0}]
      for {set y [expr {$south + $first}]} {$y < $north} {set y [expr {$y + $pitch}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {![llength $points]} {
    puts stderr "ir_sources: no M9 strap on $net_name"
    exit 1
  }
  puts "sources.$net_name = \[[join $points {, }]\]"
}
