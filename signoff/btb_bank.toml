include = "signoff/btb_bank.limits.toml"
design = "designs/btb_bank.json"
patience = 4

[files]
synth = "build/btb_bank/1_synth.v"
odb = "build/btb_bank/final.odb"
gds = "build/btb_bank/final.gds"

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

# the bank's ports are registered at its pins, so the top's steering, reordering and
# die-crossing wire take 65% of the period on each side (derived in the plan)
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
