# ============================================================================
# vallenar_lsu.toml  --  sign-off configuration of the block
# ============================================================================
include = "signoff/vallenar_lsu.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/vallenar_lsu/synth/vallenar_lsu.v"
def   = "build/vallenar_lsu/final/vallenar_lsu.def"
gds   = "build/vallenar_lsu/final/vallenar_lsu.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/vallenar_lsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vallenar_lsu_shift.sdc"]
