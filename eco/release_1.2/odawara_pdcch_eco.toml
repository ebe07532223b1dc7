include = "signoff/odawara_pdcch.limits.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/odawara_pdcch.v"
def = "build/eco/final/odawara_pdcch.def"
gds = "build/eco/final/odawara_pdcch.gds"

# RELEASE 1.1 AS THE START
[frozen]
start = "build/final/odawara_pdcch.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9"]

# METAL-ONLY CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Twelve new nets of the two clamps, eighteen nets of the FIFO head that
# gain or lose a pin, and the tie nets of the three spare clusters used.
[[goal]]
figure = "nets_rerouted"
max = 33

[timing]
max_fanout = 32

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
