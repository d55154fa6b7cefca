include = "signoff/btb_top.limits.toml"
design = "design.json"
patience = 8

[files]
synth = "build/btb_top/1_synth.v"
odb = "build/btb_top/final.odb"
gds = "build/btb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/btb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/btb_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "btb_bank"
lef = "build/btb_bank/views/btb_bank.lef"
gds = "build/btb_bank/final.gds"
lib = { slow = "build/btb_bank/views/btb_bank_slow.lib", fast = "build/btb_bank/views/btb_bank_fast.lib", typical = "build/btb_bank/views/btb_bank_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous, taken through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "register-port reset pin, asynchronous, taken through a two-flop synchronizer on cfg_clk"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"
