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

# SIZE OF THE CHANGE
# The counter needs 34 flops (event, select, 32 count bits) and about 200
# gates for the increment, clear, decode, read terms, ID bits, clock leaves,
# ties and fanout buffers; 249 cells were added in the first ECO run. The
# bound leaves room for antenna diodes and hold buffers of the reroute.
[[goal]]
figure = "cells_added"
max = 300

# About 380 nets are new or have a changed pin, and the detailed router
# moves some neighbouring wires as it draws them (787 nets differed in the
# first ECO run).
[[goal]]
figure = "nets_rerouted"
max = 1000

# Release 1.0's cells stay as they are.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
