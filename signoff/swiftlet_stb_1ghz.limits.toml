kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
# Added to each macro's own Liberty power. At 1 GHz a bank clocked every cycle draws 2.83 mW
# by its Liberty, and the 3.5 mW assumed at 900 MHz scales to 3.89 mW, so 1.06 mW is added.
# A store-data macro's Liberty already gives more than its 1.67 mW, so nothing is added there.
macro_mw.fakeram_256x128 = 1.06

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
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

# The LSU is closed with the core at the same clock, so its ports keep their share of the period:
# 445 and 555 ps at 900 MHz become 401 and 500 ps (0.9 times, rounded up). The L2 channel and the
# fill bus cross the chip on wires that do not get faster, so they keep 500 and 610 ps.
[[timing.port]]
name = "ld*_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ld*"
modes = ["func"]
input_ns = [0.0, 0.401]
output_ns = [0.0, 0.401]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.401]
output_ns = [0.0, 0.401]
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

# The outline of the 900 MHz grade, so that the chip floorplan is unchanged.
[[goal]]
figure = "die_area_um2"
max = 59879
