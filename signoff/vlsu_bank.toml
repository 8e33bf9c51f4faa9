# ============================================================================
# vlsu_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/vlsu_bank.limits.toml"
design  = "designs/vlsu_bank.json"

[files]
synth = "build/flow/vlsu_bank/results/asap7/vlsu_bank/sq24/1_2_yosys.v"
odb   = "build/flow/vlsu_bank/results/asap7/vlsu_bank/sq24_eco/6_final.odb"
gds   = "build/flow/vlsu_bank/results/asap7/vlsu_bank/sq24_eco/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/vlsu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vlsu_bank_shift.sdc"]

# Port budgets. Every input comes from a top register across the spine and
# every output goes to one. The top takes 800 ps of each such path, derived
# in the constraints from the spine length to the farthest partition. An
# input changes no earlier than 30 ps after the mean clock arrival, from
# flat timing of the routed top (constraints/vlsu_bank_func.sdc).

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name     = ["rst_n", "req_*", "bist_start", "scan_en", "test_mode", "scan_in*"]
input_ns = [0.03, 0.8]

[[timing.port]]
name      = ["rsp_*", "bist_done", "bist_fail*", "scan_out*"]
output_ns = [0.0, 0.8]

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and chains stitched after placement"

# Power

# The top's workload run, over its 2,000 cycles of sustained traffic. The
# partition is fed at its M6 supply pins.
[power]
mode    = "func"
from_ns = 127.5
to_ns   = 2627.5
