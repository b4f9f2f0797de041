include = ["signoff/galium_vdsp.limits.toml", "signoff/galium_vdsp.shared.toml"]
name = "galium_vdsp-discard"
design = "build/discard/source/design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/galium_vdsp/discard/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/galium_vdsp/discard/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/galium_vdsp/discard/6_final.gds"

# RELEASE 1.0 KEPT
[frozen]
start = "build/flow/results/ihp-sg13g2/galium_vdsp/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on release 1.0's signed-off database, which keeps its pins, pin order, outline and the place of every cell"
