include = "signoff/manus_ra.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/manus_ra/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/manus_ra/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/manus_ra/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/manus_ra_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/manus_ra_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/manus_ra_capture.sdc"]

# TEST-MODE TIMING
# The shift phase counter runs on test_clk in every mode, so func times it too.
[[timing.clock]]
name = "test_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# In shift and capture the tester drives every functional port on test_clk, with the scan
# ports' budget.
[[timing.port]]
name = "rec_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL has the scan ports with scan_out tied low"

# POWER
[power]
workload = "test=workload"
