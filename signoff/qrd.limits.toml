kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_256x34 = 2.0 }

[timing]
max_slew_ns = 0.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.005, 0.031]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.005, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.031]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.075]

[[timing.port]]
name = "s_ch_*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "s_desc_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name = "s_ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]

[[goal]]
figure = "bench_group_cycles"
max = 550

[[goal]]
figure = "bench_pair_cycles"
max = 286

# outline at 52% utilisation of the frozen RTL: 179.2 x 286.72 um (1.6:1)
[[goal]]
figure = "die_area_um2"
max = 51381
