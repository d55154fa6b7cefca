source flow/lib.tcl

read_db $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own cells, m7 over the whole die, m8 and m9 mesh with the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# the banks draw 114 of the top's 132 mW, so m8, which carries no signal, is three times as
# dense as the m9 straps that take the bumps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants 45 nm between v6 cuts, and pdngen's default array sets them 34 nm apart
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# the default v8 array breaks the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks: dense m7 straps join m8 to their m6 supply pins, because the solver feeds a block
# through the middle of each supply pin. M7 over the banks carries few signals.
define_pdn_grid -name bank -macro -cells btb_bank -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid bank -layers {M7 M8}

# the core's m5 straps cross the srams and drop onto their m4 supply pins
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

report_stage 3_pdn [list "supply pins on $supply_pin_layer, grid M1 M2 M5 M6 M7 M8 M9, banks joined M6 to M7, srams M4 to M5"]

write_db $build/3_pdn.odb
