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
