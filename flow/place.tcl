source flow/lib.tcl

load_stage $build/5_global_place.odb func
estimate_parasitics -placement

# slew, capacitance and fanout, then legal rows
repair_design_all
detailed_placement
estimate_parasitics -placement

# setup at the slow corner
repair_setup
detailed_placement
estimate_parasitics -placement

# hold at the fast corner, shift paths included, with margin for flat timing across the
# hierarchy
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/6_place.odb
