include = "signoff/figeac_bf.limits.toml"
design = "design.json"

# the routed database is the flow's ECO variant (flow.mk, stage NAME-eco); the ECO itself reads
# sign-off's extraction of the base variant, named by -D routed=base
[vars]
routed = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/figeac_bf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/figeac_bf/$routed/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/figeac_bf/$routed/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/figeac_bf/figeac_bf.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/figeac_bf/figeac_bf.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "bf_slice"
lef = "build/flow/views/bf_slice.lef"
gds = "build/flow/results/ihp-sg13g2/bf_slice/eco/6_final.gds"
lib = { slow = "build/flow/views/bf_slice_slow.lib", typical = "build/flow/views/bf_slice_typ.lib", fast = "build/flow/views/bf_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan registers are swapped in after floorplan and stitched after global placement"

# top scan chains share the period with the slice chains that they retime
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan_en and test_mode are held at 0 by case analysis in func
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
