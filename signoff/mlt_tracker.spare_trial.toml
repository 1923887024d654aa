# Sign-off configuration of the spare cell trial in metal
include = ["signoff/mlt_tracker.limits.toml"]
design = "design.json"

# The trial's own folder, given by its driver
[vars]
trial = "build/spare_trial"

[files]
odb = "$trial/6_final.odb"
gds = "$trial/6_final.gds"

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

[frozen]
start = "$trial/start.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a spare module is used with metal changes alone, on a copy of the routed database"
