include = "signoff/btb_bank.limits.toml"
design = "designs/btb_bank_eco.json"
patience = 4

# the patched RTL's netlist, so that equiv proves the ECO database against the changed RTL
[files]
synth = "build/eco/btb_bank/1_synth.v"
odb = "build/eco/btb_bank/final.odb"
gds = "build/eco/btb_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btb_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.764]
output_ns = [0.0, 0.764]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# the ECO is a patch on the signed-off routed bank, whose placement and clock tree stay
[frozen]
start = "build/btb_bank/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "u_grant.denied*",
  "u_compare.lookup_valid*",
  "u_update.*",
  "u_walker.*",
  "u_buffer.valid*",
  "u_buffer.taken*",
  "u_buffer.credit*",
  "u_tag0.u_macro",
  "u_data0.u_macro",
  "g_upper.u_tag1.u_macro",
  "g_upper.u_data1.u_macro",
  "u_plru.g_group[9].g_row[10].row[4]*",
  "u_plru.g_group[10].g_row[11].row[1]*",
  "_46655_",
  "_46656_",
  "_46657_",
  "_46661_",
  "_26260_",
  "_26262_",
]
reason = """The denied count (u_grant.denied) and its limit flop (u_grant.denied_full) are new, so their six flops
are added to the logic and hang on an existing leaf of the clock tree. The forced walker slot changes the grants, and with them the macros' address,
enable and write inputs, the compare stage's valid, the update engine, the walker and the update buffer's
entries. The new flops are stitched into chain 0 ahead of u_plru.g_group[9].g_row[10].row[4] and
u_plru.g_group[10].g_row[11].row[1], whose scan inputs now come from them. The six gates of the old grant that
nothing reads after the patch are swept."""

[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 200

[[goal]]
figure = "bench_max_sweep_cycles"
max = 9000
