include = "signoff/bf_slice.limits.toml"
design = "designs/bf_slice.json"

# the routed database is the flow's ECO variant (flow.mk, stage NAME-eco); the ECO itself reads
# sign-off's extraction of the base variant, named by -D routed=base
[vars]
routed = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/bf_slice/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bf_slice/$routed/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bf_slice/$routed/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/bf_slice/bf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bf_slice/bf_slice.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after floorplan and stitched after global placement"

# slice port budgets, one set for all four instances (doc/flow.rst derives them)
[[timing.port]]
name = ["bin_valid", "bin_first", "bin_data*", "wgt_credit", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = ["bin_credit", "wgt_valid", "wgt_first", "wgt_data*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# the slice has no reset synchronizer to bypass; its port is kept so that every slice instance has the test
# ports of the plan, and the top holds the slice's reset stage transparent itself
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test port of the plan with no function inside the slice"
