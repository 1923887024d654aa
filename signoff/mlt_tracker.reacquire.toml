# Sign-off configuration of revision 2, the reacquire bit and the ID made in metal on release 1.4's base layers
include = ["signoff/mlt_tracker.limits.toml", "signoff/mlt_tracker.power.toml"]
design = "$eco/design.json"

# The revision's own build folder, where make writes the patched source copy and the changed layout, and release
# 1.4's, whose final database is the start of the frozen comparison
[vars]
eco = "build/reacquire"
base = "build/flow"

[files]
synth = "$eco/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlt_tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlt_tracker_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Shift mode first: reset_sync passes each reset port straight to its domain while scan_mode is 1.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pose_n"]
modes = ["shift"]
reason = "in shift the tester holds both resets high and reset_sync passes them straight through, so no chain can reset a domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pose_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["pose_request"]
reason = "the pose request enters the core through the sync_cell u_pose_sync.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["pose_acknowledge"]
reason = "the acknowledge returns to the pose clock through the sync_cell u_pose_port.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["pose_bank"]
reason = "the pose bank is held still from the request until the acknowledge returns, and the core copies it on the synchronized request's rising edge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by location after global placement, and the two revision 2 registers are stitched in metal"

# The block's own static drop takes 1.0% of the 2.5% per rail, and the chip's grid above it the rest.
[[goal]]
figure = "ir_drop_pct"
max = 1.0

[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "revision 2 is a metal change on release 1.4's base layers that needs new masks only from Metal1 to Metal4 and Via1 to Via3"
