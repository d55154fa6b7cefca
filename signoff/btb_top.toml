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
reason = "register-port reset pin, asynchronous, taken through a two-flop synchronizer on cfg_clk and another on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request", "u_regs.core_ack"]
reason = "the register port's request and acknowledge, each taken through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.request_data", "u_cfg_port.request_address", "u_cfg_port.request_write"]
reason = "address, write flag and write data are held stable while the request is high and are used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data"]
reason = "read data is held stable while the acknowledge is high and is loaded into cfg_rdata only at the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["lookup_addr_0[0]", "lookup_addr_1[0]", "upd_pc[0]"]
reason = "addresses are taken in 2-byte units and bit 0 is ignored (Interface specification, Conventions)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops and the chains are stitched after global placement"

# the chip grid feeds the top where its bumps land on the m9 straps, modelled as a source
# point every 50 um along each strap (points written by scripts/ir_sources.tcl from the
# top's grid). Each bank draws the power of its own sign-off run, macros included.
[power]
sources.VDD = [
  ["M9", 11.160, 27.151],
  ["M9", 11.160, 77.151],
  ["M9", 11.160, 127.151],
  ["M9", 11.160, 177.151],
  ["M9", 11.160, 227.151],
  ["M9", 36.160, 27.151],
  ["M9", 36.160, 77.151],
  ["M9", 36.160, 127.151],
  ["M9", 36.160, 177.151],
  ["M9", 36.160, 227.151],
  ["M9", 61.160, 27.151],
  ["M9", 61.160, 77.151],
  ["M9", 61.160, 127.151],
  ["M9", 61.160, 177.151],
  ["M9", 61.160, 227.151],
  ["M9", 86.160, 27.151],
  ["M9", 86.160, 77.151],
  ["M9", 86.160, 127.151],
  ["M9", 86.160, 177.151],
  ["M9", 86.160, 227.151],
  ["M9", 111.160, 27.151],
  ["M9", 111.160, 77.151],
  ["M9", 111.160, 127.151],
  ["M9", 111.160, 177.151],
  ["M9", 111.160, 227.151],
  ["M9", 136.160, 27.151],
  ["M9", 136.160, 77.151],
  ["M9", 136.160, 127.151],
  ["M9", 136.160, 177.151],
  ["M9", 136.160, 227.151],
  ["M9", 161.160, 27.151],
  ["M9", 161.160, 77.151],
  ["M9", 161.160, 127.151],
  ["M9", 161.160, 177.151],
  ["M9", 161.160, 227.151],
  ["M9", 186.160, 27.151],
  ["M9", 186.160, 77.151],
  ["M9", 186.160, 127.151],
  ["M9", 186.160, 177.151],
  ["M9", 186.160, 227.151],
  ["M9", 211.160, 27.151],
  ["M9", 211.160, 77.151],
  ["M9", 211.160, 127.151],
  ["M9", 211.160, 177.151],
  ["M9", 211.160, 227.151],
  ["M9", 236.160, 27.151],
  ["M9", 236.160, 77.151],
  ["M9", 236.160, 127.151],
  ["M9", 236.160, 177.151],
  ["M9", 236.160, 227.151],
  ["M9", 261.160, 27.151],
  ["M9", 261.160, 77.151],
  ["M9", 261.160, 127.151],
  ["M9", 261.160, 177.151],
  ["M9", 261.160, 227.151],
  ["M9", 286.160, 27.151],
  ["M9", 286.160, 77.151],
  ["M9", 286.160, 127.151],
  ["M9", 286.160, 177.151],
  ["M9", 286.160, 227.151],
  ["M9", 311.160, 27.151],
  ["M9", 311.160, 77.151],
  ["M9", 311.160, 127.151],
  ["M9", 311.160, 177.151],
  ["M9", 311.160, 227.151],
  ["M9", 336.160, 27.151],
  ["M9", 336.160, 77.151],
  ["M9", 336.160, 127.151],
  ["M9", 336.160, 177.151],
  ["M9", 336.160, 227.151],
  ["M9", 361.160, 27.151],
  ["M9", 361.160, 77.151],
  ["M9", 361.160, 127.151],
  ["M9", 361.160, 177.151],
  ["M9", 361.160, 227.151],
  ["M9", 386.160, 27.151],
  ["M9", 386.160, 77.151],
  ["M9", 386.160, 127.151],
  ["M9", 386.160, 177.151],
  ["M9", 386.160, 227.151],
  ["M9", 411.160, 27.151],
  ["M9", 411.160, 77.151],
  ["M9", 411.160, 127.151],
  ["M9", 411.160, 177.151],
  ["M9", 411.160, 227.151],
  ["M9", 436.160, 27.151],
  ["M9", 436.160, 77.151],
  ["M9", 436.160, 127.151],
  ["M9", 436.160, 177.151],
  ["M9", 436.160, 227.151],
  ["M9", 461.160, 27.151],
  ["M9", 461.160, 77.151],
  ["M9", 461.160, 127.151],
  ["M9", 461.160, 177.151],
  ["M9", 461.160, 227.151],
  ["M9", 486.160, 27.151],
  ["M9", 486.160, 77.151],
  ["M9", 486.160, 127.151],
  ["M9", 486.160, 177.151],
  ["M9", 486.160, 227.151],
  ["M9", 511.160, 27.151],
  ["M9", 511.160, 77.151],
  ["M9", 511.160, 127.151],
  ["M9", 511.160, 177.151],
  ["M9", 511.160, 227.151],
  ["M9", 536.160, 27.151],
  ["M9", 536.160, 77.151],
  ["M9", 536.160, 127.151],
  ["M9", 536.160, 177.151],
  ["M9", 536.160, 227.151]
]
sources.VSS = [
  ["M9", 7.160, 27.151],
  ["M9", 7.160, 77.151],
  ["M9", 7.160, 127.151],
  ["M9", 7.160, 177.151],
  ["M9", 7.160, 227.151],
  ["M9", 32.160, 27.151],
  ["M9", 32.160, 77.151],
  ["M9", 32.160, 127.151],
  ["M9", 32.160, 177.151],
  ["M9", 32.160, 227.151],
  ["M9", 57.160, 27.151],
  ["M9", 57.160, 77.151],
  ["M9", 57.160, 127.151],
  ["M9", 57.160, 177.151],
  ["M9", 57.160, 227.151],
  ["M9", 82.160, 27.151],
  ["M9", 82.160, 77.151],
  ["M9", 82.160, 127.151],
  ["M9", 82.160, 177.151],
  ["M9", 82.160, 227.151],
  ["M9", 107.160, 27.151],
  ["M9", 107.160, 77.151],
  ["M9", 107.160, 127.151],
  ["M9", 107.160, 177.151],
  ["M9", 107.160, 227.151],
  ["M9", 132.160, 27.151],
  ["M9", 132.160, 77.151],
  ["M9", 132.160, 127.151],
  ["M9", 132.160, 177.151],
  ["M9", 132.160, 227.151],
  ["M9", 157.160, 27.151],
  ["M9", 157.160, 77.151],
  ["M9", 157.160, 127.151],
  ["M9", 157.160, 177.151],
  ["M9", 157.160, 227.151],
  ["M9", 182.160, 27.151],
  ["M9", 182.160, 77.151],
  ["M9", 182.160, 127.151],
  ["M9", 182.160, 177.151],
  ["M9", 182.160, 227.151],
  ["M9", 207.160, 27.151],
  ["M9", 207.160, 77.151],
  ["M9", 207.160, 127.151],
  ["M9", 207.160, 177.151],
  ["M9", 207.160, 227.151],
  ["M9", 232.160, 27.151],
  ["M9", 232.160, 77.151],
  ["M9", 232.160, 127.151],
  ["M9", 232.160, 177.151],
  ["M9", 232.160, 227.151],
  ["M9", 257.160, 27.151],
  ["M9", 257.160, 77.151],
  ["M9", 257.160, 127.151],
  ["M9", 257.160, 177.151],
  ["M9", 257.160, 227.151],
  ["M9", 282.160, 27.151],
  ["M9", 282.160, 77.151],
  ["M9", 282.160, 127.151],
  ["M9", 282.160, 177.151],
  ["M9", 282.160, 227.151],
  ["M9", 307.160, 27.151],
  ["M9", 307.160, 77.151],
  ["M9", 307.160, 127.151],
  ["M9", 307.160, 177.151],
  ["M9", 307.160, 227.151],
  ["M9", 332.160, 27.151],
  ["M9", 332.160, 77.151],
  ["M9", 332.160, 127.151],
  ["M9", 332.160, 177.151],
  ["M9", 332.160, 227.151],
  ["M9", 357.160, 27.151],
  ["M9", 357.160, 77.151],
  ["M9", 357.160, 127.151],
  ["M9", 357.160, 177.151],
  ["M9", 357.160, 227.151],
  ["M9", 382.160, 27.151],
  ["M9", 382.160, 77.151],
  ["M9", 382.160, 127.151],
  ["M9", 382.160, 177.151],
  ["M9", 382.160, 227.151],
  ["M9", 407.160, 27.151],
  ["M9", 407.160, 77.151],
  ["M9", 407.160, 127.151],
  ["M9", 407.160, 177.151],
  ["M9", 407.160, 227.151],
  ["M9", 432.160, 27.151],
  ["M9", 432.160, 77.151],
  ["M9", 432.160, 127.151],
  ["M9", 432.160, 177.151],
  ["M9", 432.160, 227.151],
  ["M9", 457.160, 27.151],
  ["M9", 457.160, 77.151],
  ["M9", 457.160, 127.151],
  ["M9", 457.160, 177.151],
  ["M9", 457.160, 227.151],
  ["M9", 482.160, 27.151],
  ["M9", 482.160, 77.151],
  ["M9", 482.160, 127.151],
  ["M9", 482.160, 177.151],
  ["M9", 482.160, 227.151],
  ["M9", 507.160, 27.151],
  ["M9", 507.160, 77.151],
  ["M9", 507.160, 127.151],
  ["M9", 507.160, 177.151],
  ["M9", 507.160, 227.151],
  ["M9", 532.160, 27.151],
  ["M9", 532.160, 77.151],
  ["M9", 532.160, 127.151],
  ["M9", 532.160, 177.151],
  ["M9", 532.160, 227.151]
]
