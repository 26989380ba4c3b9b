# ============================================================================
# csc_bank.toml : sign-off configuration of the stage bank
# ============================================================================

include = "signoff/csc_bank.limits.toml"
design  = "designs/csc_bank.json"
patience = 2

[files]
synth = "build/flow/csc_bank/synth/csc_bank.v"
def   = "build/flow/csc_bank/final/csc_bank.def"
gds   = "build/flow/csc_bank/final/csc_bank.gds"

# Port budgets: the specification's partition share of the period (section
# 10.1). Every port keeps 80% outside but the lookup ready and the requests
# and updates to the directory, which keep 70%.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.660]
output_ns = [0.0, 0.660]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "lk_valid"
modes     = ["func"]
input_ns  = [0.0, 0.754]
output_ns = [0.0, 0.754]

[[timing.port]]
name      = "lk_conn_id*"
modes     = ["func"]
input_ns  = [0.0, 0.754]
output_ns = [0.0, 0.754]

[[timing.port]]
name      = "lk_opcode*"
modes     = ["func"]
input_ns  = [0.0, 0.754]
output_ns = [0.0, 0.754]

[[timing.port]]
name      = "lk_wdata*"
modes     = ["func"]
input_ns  = [0.0, 0.754]
output_ns = [0.0, 0.754]

[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.754]
output_ns = [0.0, 0.754]

[[timing.port]]
name      = "dch_*"
modes     = ["func"]
input_ns  = [0.0, 0.754]
output_ns = [0.0, 0.754]

[[timing.port]]
name      = "wb_*"
modes     = ["func"]
input_ns  = [0.0, 0.754]
output_ns = [0.0, 0.754]

[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.754]
output_ns = [0.0, 0.754]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.754]
output_ns = [0.0, 0.754]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.754]
output_ns = [0.0, 0.754]

# The requests, updates and channel ready to the directory carry the top's
# wire over the next bank (specification, section 10.1)
[[timing.port]]
name      = "dreq_*"
modes     = ["func", "shift"]
load_ff   = 25.0

[[timing.port]]
name      = "dupd_*"
modes     = ["func", "shift"]
load_ff   = 25.0

[[timing.port]]
name      = "dch_ready"
modes     = ["func", "shift"]
load_ff   = 25.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/csc_bank.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/csc_bank.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# SRAMs of the rest of the design, for the testbench
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after placement"

# The partition has no clock gate, clock mux or reset bypass, so its
# test_mode input, part of the partition interface (partition ports,
# scan), is read by nothing once the scan flip-flops are stitched.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode is a partition port with no load inside: no clock gate, clock mux or reset bypass in the partition"
