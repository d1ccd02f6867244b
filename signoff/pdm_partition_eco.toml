# Partition sign-off, release 1.1: the tracker hold ECO on release 1.0's routed database

include = ["signoff/pdm_partition.limits.toml", "signoff/pdm_partition.ports.toml", "signoff/pdm_partition.common.toml"]
design = "build/eco/src/designs/pdm_partition.json"

[files]
synth = "build/eco/syn/pdm_partition/synth.v"
def = "build/eco/pnr/pdm_partition/final.def"
gds = "build/eco/pnr/pdm_partition/final.gds"

[frozen]
start = "build/pnr/pdm_partition/final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement", "clock_tree"]
except = ["_120419_", "_104396_", "u_part_regs.trk_hold$_DFFE_PP_", "u_tracker.moved$_DFFE_PP_"]
reason = "_120419_ and _104396_ formed the old next state of u_tracker.valid_pipe[1] and u_tracker.snap_valid and drive nothing after the change, so the ECO removes them; u_part_regs.trk_hold and u_tracker.moved are the registers that the change adds, each a leaf of its own clock branch beside a register of that branch"

# Bounds from the change, derived in the run record: 43 cells of the copied
# cones, at most one repair buffer for each, and at most the last gate of
# each changed register's old cone removed
[[goal]]
figure = "cells_added"
max = 86

[[goal]]
figure = "cells_removed"
max = 5

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 110
