source flow/lib.tcl

load_stage $build/5_global_place.odb func
estimate_parasitics -placement

# slew, capacitance and fanout, then legal rows
repair_design
detailed_placement
estimate_parasitics -placement

# setup at the slow corner
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# hold at the fast corner, with margin for flat timing across the hierarchy. The scan
# inputs' hold checks are unconditional, so this covers shift too.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/6_place.odb
