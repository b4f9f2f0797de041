include = ["signoff/galium_vdsp.limits.toml", "signoff/galium_vdsp.shared.toml"]
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/ihp-sg13g2/galium_vdsp/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/galium_vdsp/eco/$stage.odb"
gds = "build/flow/results/ihp-sg13g2/galium_vdsp/eco/6_final.gds"

# DROP-IN FOR RELEASE 1.1
# Release 1.1 kept release 1.0's ports, pins, pin order and outline, and
# release 1.0's floorplan database is where they are placed, so release 1.2
# is held to that database, built from release 1.1's commit.
[frozen]
start = "build/release/build/flow/results/ihp-sg13g2/galium_vdsp/base/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces release 1.1 in the chip at the same ports, pins, pin order and outline"

# POWER
# Release 1.1 drew 33.9 mW on the workload run. Release 1.2 stops the clock of
# idle registers and must draw at most 24.0 mW over the same whole run.
[[goal]]
figure = "power_mw"
max = 24.0
