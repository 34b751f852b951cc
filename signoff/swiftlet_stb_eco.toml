include = ["signoff/swiftlet_stb_eco.limits.toml", "signoff/swiftlet_stb_supply.toml"]
design = "build/eco/src/design.json"

# Revision B is built by the ECO stage on the frozen base layout, from the patched RTL in build/eco/src.
[files]
synth = "build/eco/synth/swiftlet_stb.synth.v"
def = "build/eco/flow/final/swiftlet_stb.def"
gds = "build/eco/flow/final/swiftlet_stb.gds"

# FROZEN BASE
# The base with its spare cells, as make builds it. Ports, pins and their order, the outline, the clock tree's
# cells, places and sinks, and every cell of the base, the macros among them, stay where they are: the counter's
# flops are spare flops that already sit on leaves of the tree, and the taken spares are sized in place. Revision B
# adds the repair buffers of its nets, so the base layers change; signoff/swiftlet_stb_eco_metal.toml holds those
# too for the metal-only build, which is not closed. The supply grid is compared with the base's by make
# eco-check-grid.
[frozen]
start = "build/flow/final/swiftlet_stb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_central01_ao22_6", "spare_central01_inv_0", "spare_ways_inv_6"]
reason = "revision B is an ECO on the spare cells of the routed base, with repair buffers beside them; the three spares excepted are taken by revision B and sized up by its local repair, and legalization beside their locked neighbours shifts them by less than 0.5 um (the own ECO count lists them as resized cells that also moved)"

# REVISION B TARGETS
# At most 250 cells are added or moved, and revision B keeps the base's throughput.
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 250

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

# INPUTS THAT NO REGISTER READS
# The widest writable field is TIMEOUT[15:0]. Writes to unused bits are ignored, as the register map states.
[[allow]]
what = "unread_input"
names = [
  "rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]",
  "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]",
]
reason = "no writable register field lies above bit 15, and the interface ignores writes to unused bits"

# CLOCK CROSSINGS
# Both resets are asynchronous to either clock and enter two plain flops on the clock that they reset.
# The functional entries name func alone, so that a test mode is judged by its own entry.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage"]
modes = ["func"]
reason = "core reset into its own two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_at_reg.first_stage"]
modes = ["func"]
reason = "core reset into a two-flop synchronizer on reg_clk, so that the register port answers no access during a core reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage"]
modes = ["func"]
reason = "register-port reset into its own two-flop synchronizer on reg_clk"

# The reset synchronizers are on no scan chain and have no bypass, so shift keeps the functional scheme.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset_at_reg.first_stage", "u_reg_reset.first_stage"]
modes = ["shift"]
reason = "plain two-flop reset synchronizers, off every chain, with no test bypass"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q"]
to = ["u_reg_port.u_request_sync.first_stage"]
reason = "four-phase request, a level held until the acknowledge returns, into two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_core"]
to = ["u_reg_port.u_ack_sync.first_stage"]
reason = "four-phase acknowledge, a level held until the request falls, into two flops on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["rp_addr", "rp_write", "rp_wdata"]
to = ["u_reg_port.early_commit", "u_reg_port.timeout", "u_reg_port.read_data_core"]
reason = "held by the requester while rp_req is high, and loaded on clk only in the one cycle with the synchronized request high and the acknowledge low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data_core"]
to = ["u_reg_port.rdata_q"]
reason = "loaded on clk only by an access, which a core reset never performs, so the word stands from the acknowledge's rise until the next request has crossed, and loaded on reg_clk only at the first edge that sees the synchronized acknowledge"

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
