# fulmar_rzf: sign-off configuration of the flat block

include = "signoff/fulmar_rzf.limits.toml"
design = "design.json"
patience = 4

# The final database; an earlier stage can stand in for a partial run
[vars]
database = "build/flow/final.odb"

[files]
synth = "build/flow/1_synth.v"
odb = "$database"
gds = "build/flow/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM models with single-port write and read behaviour
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan: every flop becomes its scan twin after synthesis, and the flow
# stitches eight chains by placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps each flop for its scan twin and stitches the chains by placement after synthesis"

# Resets: each is synchronized in its own domain before it acts. The shift
# mode times scan_en rather than holding it, so the functional paths, the
# resets' among them, exist in both modes
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func", "shift"]
reason = "each asynchronous reset input enters a two-stage reset synchronizer in the domain that it resets"

# Register access: request and acknowledge cross through synchronizers, and
# the held address, data and read data are sampled only after them
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_req", "u_regs.u_cfg_reset.u_sync.q"]
reason = "the cfg_clk request level of the four-phase handshake and the cfg_clk domain's reset state enter two-stage synchronizers in the core_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cross_ack"]
reason = "the core_clk acknowledge level of the four-phase handshake enters a two-stage synchronizer in the cfg_clk domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_we", "u_regs.hold_addr", "u_regs.hold_wdata"]
reason = "write enable, address and data are held in cfg_clk from the request until its acknowledge, and core_clk samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
reason = "read data is held in core_clk from the acknowledge until the next request, and cfg_clk samples it only after the synchronized acknowledge"

# Write data bits 31:16 have no register field behind them
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
         "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
         "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register field lies in bits 15:0, and bits 31:16 of a write are ignored (interface specification, Register map)"
