# Release 1.2: the queue-drained interrupt, in metal alone on release 1.1
# Run with the ECO's build: -D eco=irq-drained,
# -D slice_design=build/eco/irq-drained/design.json,
# -D slice_synth=build/eco/irq-drained/synth/emt_slice.v and
# -D slice_final=build/eco/irq-drained/emt_slice/results/asap7/emt_slice/irq-drained
# (make signoff-eco gives them).
include = "signoff/emt_slice.eco.toml"

# Nothing is added, removed, resized or moved. The ECO file names 11 nets of
# the base and 15 new ones, and its 15 spares leave the tie nets of their
# three clusters, so 32 nets at most are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32
