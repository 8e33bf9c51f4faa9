# ============================================================================
# vlsu.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/vlsu.limits.toml"
design  = "design.json"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]
