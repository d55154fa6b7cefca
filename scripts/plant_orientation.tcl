source flow/$::env(LEVEL)/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# T1 mirrored on its own footprint, so that its pins face east, away from the channel
foreach {role pattern orientation} $macro_roles {
  if {$role eq "T1"} { set wanted $pattern }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $wanted [$inst getName]]} { set macro $inst }
}
set box [$macro getBBox]
set x_min [$box xMin]
set y_min [$box yMin]
$macro setPlacementStatus PLACED
$macro setOrient MY
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + $x_min - [$box xMin]}] [expr {$y + $y_min - [$box yMin]}]
puts "[$macro getName] placed [$macro getOrient] at [$box xMin] [$box yMin]"

write_db $::env(DATABASE_OUT)
