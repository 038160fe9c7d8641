include = "signoff/figeac_bf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/figeac_bf/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/figeac_bf/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/figeac_bf/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
