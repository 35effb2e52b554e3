# ============================================================================
# vallenar_lsu.toml  --  sign-off configuration of release 1.2
# ============================================================================
include = ["signoff/vallenar_lsu.limits.toml", "signoff/vallenar_lsu_power.toml"]
design  = "design.json"
patience = 3

[vars]
build   = "build/vallenar_lsu"                        # the flow's output folder (make BUILD_DIR=...)
release = "build/release_1.1/build/vallenar_lsu_eco"  # release 1.1's build in the release tree

[files]
synth = "$build/synth/vallenar_lsu.v"
def   = "$build/finish/vallenar_lsu.def"
gds   = "$build/finish/vallenar_lsu.gds"

# Hand-off views compared with the ones that make builds from the final
# layout. The abstract stays release 1.0's file, and the models of release
# 1.2 are committed in views/1.2/ with the release.
[[rebuilt]]
committed = "views/vallenar_lsu.lef"
built     = "$build/views/vallenar_lsu.lef"

[[rebuilt]]
committed = "views/1.2/vallenar_lsu_*.lib"
built     = "$build/views/vallenar_lsu_*.lib"

# ----------------------------------------------------------------------------
# Drop-in for the parent
# ----------------------------------------------------------------------------
# A new layout of the root design: floorplan, placement and clock tree may
# change, the pins, their order and the outline may not.
[frozen]
start  = "$release/finish/vallenar_lsu.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.2 replaces release 1.1 in the parent, which keeps its pins, their order and the outline"

# Power at TT on the workload, against 150.2 mW in release 1.1
[[goal]]
figure = "power_mw"
max    = 125.0

# The port runs of the top-level testbench. The bench takes twelve runs at
# most, so these seven count for coverage and mutants as a second list of the
# same bench, and CI runs them in the simulator (make bench-ports).
[[extra_bench]]
top      = "vallenar_lsu_tb"
files    = ["model/lsu_ref_pkg.sv", "tb/lsu_tb_pkg.sv", "tb/vallenar_lsu_tb.sv"]
inc      = ["tb"]
plusargs = ["+test=meta_alias", "+test=binv_request", "+test=request_bound", "+test=alias_drop",
            "+test=bank_fairness", "+test=quiesce_drain", "+test=younger_hold", "+test=binv_victim_wait",
            "+test=binv_load_edge"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv", "tests/bench/lsu_macro_read_check.sv"]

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_core.u_core_sync.stage", "u_reset_ring.u_core_sync.stage"]
reason = "rst_n is asynchronous and enters only as the data of a three-stage synchronizer in each clock domain, since the scan flip-flops have no asynchronous reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_reset_core.u_ring_sync.stage", "u_reset_ring.u_ring_sync.stage"]
reason = "ring_rst_n is asynchronous and enters only as the data of a three-stage synchronizer in each clock domain, since the scan flip-flops have no asynchronous reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.send_toggle", "u_cfg.apply_toggle", "u_cfg.snapshot_toggle", "u_cfg.snapshot_acknowledge"]
reason = "toggle request and acknowledge of the configuration and fault counter handshakes, each through a three-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.send_check_enable", "u_cfg.send_shadow_base", "u_cfg.send_asid", "u_cfg.send_flush", "u_cfg.send_flush_data"]
to     = ["u_cfg.held_check_enable", "u_cfg.held_shadow_base", "u_cfg.held_asid", "u_cfg.held_flush", "u_cfg.held_flush_data"]
reason = "configuration held on ring_clk from the request toggle until the acknowledge returns, captured on clk when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.snapshot"]
to     = ["u_cfg.fault_count"]
reason = "fault counter snapshot held on clk until the acknowledge returns, taken on ring_clk when the synchronized snapshot toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.clear_sent"]
to     = ["u_cfg.clear_taken"]
reason = "counter clear mask held on ring_clk with the snapshot acknowledge, captured on clk when the synchronized acknowledge arrives"

# ----------------------------------------------------------------------------
# Inputs that the specification leaves unread
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["lp0_req_va[44]", "lp0_req_va[45]", "lp0_req_va[46]", "lp0_req_va[47]", "lp1_req_va[44]", "lp1_req_va[45]", "lp1_req_va[46]", "lp1_req_va[47]", "sp_req_va[44]", "sp_req_va[45]", "sp_req_va[46]", "sp_req_va[47]"]
reason = "va[47:44] drop out of the shadow address modulo 2^40 and are left out of the metadata tag (specification, section 3.1, Addresses), so no logic reads them"

[[allow]]
what   = "unread_input"
names  = ["sp_req_id[0]", "sp_req_id[1]", "sp_req_id[2]", "sp_req_id[3]", "sp_req_id[4]", "sp_req_id[5]", "sp_req_id[6]", "sp_req_id[7]"]
reason = "a store operation's tag is not returned (interface, section 3.2, Store pipe), since stores give no response"
