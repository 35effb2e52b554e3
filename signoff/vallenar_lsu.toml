# ============================================================================
# vallenar_lsu.toml  --  sign-off configuration of the block
# ============================================================================
include = "signoff/vallenar_lsu.limits.toml"
design  = "design.json"
patience = 3

[vars]
build = "build/vallenar_lsu"           # the flow's output folder (make BUILD_DIR=...)

[files]
synth = "$build/synth/vallenar_lsu.v"
def   = "$build/finish/vallenar_lsu.def"
gds   = "$build/finish/vallenar_lsu.gds"

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc  = ["constraints/vallenar_lsu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vallenar_lsu_shift.sdc"]

# Scan is stitched after synthesis; the chains are compared in func mode only
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

# Port budgets beyond the specification's functional table
[[timing.port]]
name      = ["scan_in*", "scan_out*"]  # scan ports in functional mode, as the pipes
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]  # scan shift at 100 MHz
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["lp0_*", "lp1_*", "sp_*"] # functional budgets kept in shift mode
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = ["l2_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
