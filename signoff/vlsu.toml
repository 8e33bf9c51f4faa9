# ============================================================================
# vlsu.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/vlsu.limits.toml"
design  = "design.json"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# The bank partition is hardened on its own. Until its views exist it is
# taken with the ports of its RTL.
[[macro]]
name  = "vlsu_bank"
model = ["rtl/vlsu_pkg.sv", "rtl/vlsu_clock_gate.sv", "rtl/vlsu_sram.sv", "rtl/vlsu_bank_request.sv",
         "rtl/vlsu_store_queue.sv", "rtl/vlsu_bank_drain.sv", "rtl/vlsu_bank_return.sv",
         "rtl/vlsu_bist.sv", "rtl/vlsu_bank.sv"]

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/vlsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vlsu_shift.sdc"]

# Port budgets beyond the specification's. Scan ports take the command
# port's budgets, and in shift mode every port keeps its functional budget.

[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.680]

[[timing.port]]
name      = ["cmd_*", "cpl_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.680]

[[timing.port]]
name      = ["lane_*", "load_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.560]

[[timing.port]]
name      = ["apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and chains stitched after placement"
