include = ["signoff/galium_vdsp8.limits.toml", "signoff/galium_vdsp8.shared.toml"]
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/galium_vdsp8/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/galium_vdsp8/eco/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/galium_vdsp8/eco/6_final.gds"

# POWER
# Release 1.2 set the block's power budget at 24.0 mW over the whole workload
# run, and the eight-thread block is held to the same budget.
[[goal]]
figure = "power_mw"
max = 24.0
