# ============================================================================
# vlsu.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/vlsu.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/vlsu/results/asap7/vlsu/early/synth.v"
odb   = "build/flow/vlsu/results/asap7/vlsu/base_eco/6_final.odb"
gds   = "build/flow/vlsu/results/asap7/vlsu/base_eco/6_final.gds"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# The bank partition is hardened on its own, and the top is laid out with
# the views of its routed database.
[[macro]]
name  = "vlsu_bank"
lef   = "build/flow/vlsu_bank/views/vlsu_bank.lef"
gds   = "build/flow/vlsu_bank/views/vlsu_bank.gds"
lib   = { slow = "build/flow/vlsu_bank/views/vlsu_bank_ss.lib", typical = "build/flow/vlsu_bank/views/vlsu_bank_tt.lib", fast = "build/flow/vlsu_bank/views/vlsu_bank_ff.lib" }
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

# Port budgets beyond the specification's. Scan ports are held by the
# tester in the functional mode and take a tenth of the period there, since
# chains 0 to 31 cross the die to the partitions. In shift mode they take
# the command port's budgets, and every other port keeps its functional
# budget.

[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.125]
output_ns = [0.0, 0.125]

[[timing.port]]
name      = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes     = ["shift"]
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

# Power

# The workload's sustained traffic (2,000 cycles) gives the activity. The
# grid is fed only at the package bumps: 50 um pitch, the first at 25 um from
# the lower-left corner and VDD, then a checkerboard. Each bump is three
# points along the M9 strap of its own net under the 16 um pad, with VDD 4 um
# east and VSS 4 um west of the bump's centre line.
[power]
mode    = "func"
from_ns = 127.5
to_ns   = 2627.5
sources.VDD = [
    ["M9", 29, 20], ["M9", 29, 25], ["M9", 29, 30], ["M9", 29, 120], ["M9", 29, 125], ["M9", 29, 130],
    ["M9", 29, 220], ["M9", 29, 225], ["M9", 29, 230], ["M9", 79, 70], ["M9", 79, 75], ["M9", 79, 80],
    ["M9", 79, 170], ["M9", 79, 175], ["M9", 79, 180], ["M9", 129, 20], ["M9", 129, 25], ["M9", 129, 30],
    ["M9", 129, 120], ["M9", 129, 125], ["M9", 129, 130], ["M9", 129, 220], ["M9", 129, 225], ["M9", 129, 230],
    ["M9", 179, 70], ["M9", 179, 75], ["M9", 179, 80], ["M9", 179, 170], ["M9", 179, 175], ["M9", 179, 180],
    ["M9", 229, 20], ["M9", 229, 25], ["M9", 229, 30], ["M9", 229, 120], ["M9", 229, 125], ["M9", 229, 130],
    ["M9", 229, 220], ["M9", 229, 225], ["M9", 229, 230], ["M9", 279, 70], ["M9", 279, 75], ["M9", 279, 80],
    ["M9", 279, 170], ["M9", 279, 175], ["M9", 279, 180], ["M9", 329, 20], ["M9", 329, 25], ["M9", 329, 30],
    ["M9", 329, 120], ["M9", 329, 125], ["M9", 329, 130], ["M9", 329, 220], ["M9", 329, 225], ["M9", 329, 230],
    ["M9", 379, 70], ["M9", 379, 75], ["M9", 379, 80], ["M9", 379, 170], ["M9", 379, 175], ["M9", 379, 180],
    ["M9", 429, 20], ["M9", 429, 25], ["M9", 429, 30], ["M9", 429, 120], ["M9", 429, 125], ["M9", 429, 130],
    ["M9", 429, 220], ["M9", 429, 225], ["M9", 429, 230], ["M9", 479, 70], ["M9", 479, 75], ["M9", 479, 80],
    ["M9", 479, 170], ["M9", 479, 175], ["M9", 479, 180], ["M9", 529, 20], ["M9", 529, 25], ["M9", 529, 30],
    ["M9", 529, 120], ["M9", 529, 125], ["M9", 529, 130], ["M9", 529, 220], ["M9", 529, 225], ["M9", 529, 230],
]
sources.VSS = [
    ["M9", 21, 70], ["M9", 21, 75], ["M9", 21, 80], ["M9", 21, 170], ["M9", 21, 175], ["M9", 21, 180],
    ["M9", 71, 20], ["M9", 71, 25], ["M9", 71, 30], ["M9", 71, 120], ["M9", 71, 125], ["M9", 71, 130],
    ["M9", 71, 220], ["M9", 71, 225], ["M9", 71, 230], ["M9", 121, 70], ["M9", 121, 75], ["M9", 121, 80],
    ["M9", 121, 170], ["M9", 121, 175], ["M9", 121, 180], ["M9", 171, 20], ["M9", 171, 25], ["M9", 171, 30],
    ["M9", 171, 120], ["M9", 171, 125], ["M9", 171, 130], ["M9", 171, 220], ["M9", 171, 225], ["M9", 171, 230],
    ["M9", 221, 70], ["M9", 221, 75], ["M9", 221, 80], ["M9", 221, 170], ["M9", 221, 175], ["M9", 221, 180],
    ["M9", 271, 20], ["M9", 271, 25], ["M9", 271, 30], ["M9", 271, 120], ["M9", 271, 125], ["M9", 271, 130],
    ["M9", 271, 220], ["M9", 271, 225], ["M9", 271, 230], ["M9", 321, 70], ["M9", 321, 75], ["M9", 321, 80],
    ["M9", 321, 170], ["M9", 321, 175], ["M9", 321, 180], ["M9", 371, 20], ["M9", 371, 25], ["M9", 371, 30],
    ["M9", 371, 120], ["M9", 371, 125], ["M9", 371, 130], ["M9", 371, 220], ["M9", 371, 225], ["M9", 371, 230],
    ["M9", 421, 70], ["M9", 421, 75], ["M9", 421, 80], ["M9", 421, 170], ["M9", 421, 175], ["M9", 421, 180],
    ["M9", 471, 20], ["M9", 471, 25], ["M9", 471, 30], ["M9", 471, 120], ["M9", 471, 125], ["M9", 471, 130],
    ["M9", 471, 220], ["M9", 471, 225], ["M9", 471, 230], ["M9", 521, 70], ["M9", 521, 75], ["M9", 521, 80],
    ["M9", 521, 170], ["M9", 521, 175], ["M9", 521, 180],
]

# Inputs that the logic does not read. The APB registers are word-aligned
# and take their control bits from the low end of the write data, and the
# command word's top seven bits are reserved.
[[allow]]
what   = "unread_input"
names  = [
         "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]",
         "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]",
         "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
         "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
         "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
         "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
         "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "cmd_data[57]", "cmd_data[58]",
         "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"
]
reason = "word-aligned APB registers with few writable bits, and reserved command bits"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.bist_request", "u_bist_ctrl.bist_acknowledge"]
reason = "four-phase BIST request and acknowledge, each through a two-register synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_core_sync.q"]
reason = "core-in-reset flag into pclk through the APB slave's two-register synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bist_ctrl.bist_result"]
to     = ["u_apb.bist_fail", "u_apb.bist_fail_map"]
reason = "BIST result held stable from before the acknowledge rises until the next request, and taken by pclk on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_core_sync.stage"]
reason = "raw core reset into its own two-register synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset.u_apb_sync.stage"]
reason = "raw APB reset into its own two-register synchronizer"
