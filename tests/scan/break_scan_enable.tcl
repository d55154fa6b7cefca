read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]

# the first scan flop by name loses scan_en and is tied to capture, so its chain still traces
# but shifts functional data in place of the pattern
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [$inst getName] }
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set enable [$flop findITerm SE]
$enable disconnect

set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
set net [odb::dbNet_create $block scan_fault_enable]
[$tie findITerm L] connect $net
$enable connect $net
puts "[$flop getName] has its scan enable tied low"

write_db $::env(DATABASE_OUT)
