source flow/$::env(LEVEL)/settings.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# T1 two micrometres east, into the back-to-back gap, which widens the T0 to T1 channel
foreach {role pattern orientation} $macro_roles {
  if {$role eq "T1"} { set wanted $pattern }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $wanted [$inst getName]]} { set macro $inst }
}
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + 2000}] $y
puts "[$macro getName] moved 2 um east"

write_db $::env(DATABASE_OUT)
