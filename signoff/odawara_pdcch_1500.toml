include = "signoff/odawara_pdcch_1500.limits.toml"
design = "design_1500.json"

[files]
synth = "build/grade_1500/synth/odawara_pdcch.v"
def = "build/grade_1500/final/odawara_pdcch.def"
gds = "build/grade_1500/final/odawara_pdcch.gds"

[timing]
max_fanout = 32

# The grade's core period reaches both constraint files from here.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "666.7" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "666.7" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so bits 1:0 are ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset asserts at the clear pins of its own two-flop synchronizer and releases through it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req", "u_apb_regs.stat_ack"]
reason = "commit request and status acknowledge, levels of a four-phase handshake into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.busy_q", "u_apb_reset_sync.rst_out_n"]
reason = "the APB side's commit under way and its synchronized reset, levels that keep the core's record of a commit across a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.commit_ack", "u_cfg_sync.stat_req"]
reason = "commit acknowledge and status request, levels of a four-phase handshake into apb_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.g_hold*", "u_apb_regs.hold_mask*"]
reason = "the holding register is stable from before the commit request until the acknowledge, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.stat_data*"]
reason = "the status snapshot is stable while the status request is high, and the APB side takes it on the synchronized request"

# The 1,500 MHz grade, on the bench's workload at the typical corner:
# release 1.3's power budget, and the SRAMs' 1.418 mW of leakage with
# about 0.33 mW for the standard cells.
[[goal]]
figure = "power_mw"
max = 94.7

[[goal]]
figure = "leakage_power_mw"
max = 1.75
