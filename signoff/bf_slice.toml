include = "signoff/bf_slice.limits.toml"
design = "designs/bf_slice.json"

[files]
synth = "build/flow/results/ihp-sg13g2/bf_slice/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/bf_slice/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bf_slice/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
