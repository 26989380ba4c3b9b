# ============================================================================
# csc_top.toml : sign-off configuration of the top level
# ============================================================================

include  = ["signoff/csc_top.limits.toml", "signoff/csc_top.bumps.toml"]
design   = "design.json"
patience = 4

# Clocks of one source
related_clocks = [["clk", "clk_reg"]]

# Partition views: placed by default, routed for the whole sign-off
[vars]
bank_views = "build/flow/views"
dir_views  = "build/flow/views"

[files]
synth = "build/flow/csc_top/synth/csc_top.v"
def   = "build/flow/csc_top/final/csc_top.def"
gds   = "build/flow/csc_top/final/csc_top.gds"

# The partitions' scan chains keep their shift budget in function mode too
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Port budgets in scan shift, beyond the scan ports
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/csc_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/csc_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Hardened partitions
# The placed views serve the early checks; the whole sign-off takes the
# routed views (make signoff sets bank_views and dir_views).
[[macro]]
name = "csc_bank"
lef  = "$bank_views/csc_bank.lef"
gds  = "build/flow/csc_bank/final/csc_bank.gds"
lib  = { slow = "$bank_views/csc_bank_slow.lib", typical = "$bank_views/csc_bank_typical.lib", fast = "$bank_views/csc_bank_fast.lib" }

[[macro]]
name = "csc_dir"
lef  = "$dir_views/csc_dir.lef"
gds  = "build/flow/csc_dir/final/csc_dir.gds"
lib  = { slow = "$dir_views/csc_dir_slow.lib", typical = "$dir_views/csc_dir_typical.lib", fast = "$dir_views/csc_dir_fast.lib" }

# SRAMs, at this level and inside the partitions
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# Crossings (specification, section 6; design review DR-18). Both resets are
# asserted asynchronously and released through two-stage synchronizers on
# clk; clk_reg is clk divided by two and timed with it (related_clocks).
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_reset_sync.stage1", "u_reset.u_core_reset_sync.stage2"]
modes  = ["func"]
reason = "core reset: asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
to     = ["u_reset.u_register_reset_sync.stage1", "u_reset.u_register_reset_sync.stage2"]
modes  = ["func"]
reason = "register reset: asserted asynchronously, released through the register reset synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_bank*.scan_in", "u_dir.scan_in"]
modes  = ["func"]
reason = "scan chain inputs: in function mode scan_en is held at 0, so each partition's scan input reaches only the scan-in pin of its chain's first flip-flop, whose data input is selected"

# Inputs that the design reads nowhere, as the interface specification has
# it (sections 2.3 and 5.1)
[[allow]]
what   = "unread_input"
names  = ["fill_conn_id", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
          "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
          "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "a fill beat's connection ID is returned for the DMA engine's own checks and not checked; address bits 1:0 are ignored; no register field lies in bits 31 to 20, and unlisted bits ignore writes"
