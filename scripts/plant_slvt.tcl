read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# lvt cells swapped for their slvt twins until two of every five cells are slvt
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set wanted [expr {int(0.4 * [llength $cells])}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![string match *_L $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
puts "$swapped cells swapped, $slvt of [llength $cells] slvt"

write_db $::env(DATABASE_OUT)
