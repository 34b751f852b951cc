include = "signoff/swiftlet_stb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/swiftlet_stb.synth.v"
def = "build/flow/final/swiftlet_stb.def"
gds = "build/flow/final/swiftlet_stb.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/swiftlet_stb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swiftlet_stb.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched by the flow after the first placement"

# PORTS THAT THE LIMITS DO NOT NAME
# The reset inputs enter two-flop synchronizers and are bounded by set_max_delay in the SDC.
[[timing.port]]
name = "*rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"

# Scan ports are timed in functional mode too, so that a chain end keeps a bound there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Shift mode runs every clock at 10 ns, and every port has 40% of that period outside the block.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
