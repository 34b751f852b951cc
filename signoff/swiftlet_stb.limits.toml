kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# Added to each macro's own Liberty power. A bank clocked every cycle draws 2.55 mW by its
# Liberty at 900 MHz, so 0.95 mW brings it to 3.5 mW. A store-data macro's Liberty already
# gives about 5 mW, above its 1.5 mW, so nothing is added there.
macro_mw.fakeram_256x128 = 0.95

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ld*_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ld*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_stores_per_kcycle"
min = 990

[[goal]]
figure = "bench_loads_per_kcycle"
min = 1980

[[goal]]
figure = "macro_area_um2"
min = 22939

# Outline fixed at RTL freeze: 52% utilization of the frozen netlist at 1.5:1 gives a core of
# 293.76 x 196.56 um and, with its 2.16 um margin, a die of 298.08 x 200.88 um.
[[goal]]
figure = "die_area_um2"
max = 59879
