include = ["signoff/galium_vdsp.limits.toml", "signoff/galium_vdsp.shared.toml"]
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/galium_vdsp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/galium_vdsp/eco/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/galium_vdsp/eco/6_final.gds"

