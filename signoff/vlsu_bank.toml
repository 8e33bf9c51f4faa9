# ============================================================================
# vlsu_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/vlsu_bank.limits.toml"
design  = "designs/vlsu_bank.json"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]
