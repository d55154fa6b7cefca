# btb_bank: the bank partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0

# outline at RTL freeze: 54% starting utilization at 1.6:1 (168.05 x 106.38 um)
[[goal]]
figure = "die_area_um2"
max = 17880
