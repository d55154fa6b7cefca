source flow/lib.tcl

read_db $build/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan_replace crashes on this kit and swapMaster refuses the extra pins, so each DFFHQN is
# rebuilt as the SDFH of equal drive under its own name. SE and SI stay open until the chains
# are stitched after global placement.
set replaced 0
foreach inst [$block getInsts] {
  if {![regsub {^DFFHQN(x[0-9]+)} [[$inst getMaster] getName] {SDFH\1} twin]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  incr replaced
}
global_connect

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
if {$plain} { error "$plain flops without a scan twin remain" }

report_stage 4_scan [list "$replaced flops replaced by scan flops" \
  "utilization [format %.2f [expr {100 * [core_utilization]}]] %"]

write_db $build/4_scan.odb
