# Top-level sign-off, release 1.1: release 1.0's layout with the ECO's partition

include = ["signoff/pdm_top.limits.toml", "signoff/pdm_top.common.toml"]
design = "build/eco/src/designs/pdm_top.json"

[files]
synth = "build/syn/pdm_top/synth.v"
def = "build/eco/pnr/pdm_top/final.def"
gds = "build/eco/pnr/pdm_top/final.gds"

[[macro]]
name = "pdm_partition"
lef = "build/eco/pnr/pdm_partition/pdm_partition.lef"
gds = "build/eco/pnr/pdm_partition/final.gds"
lib = { slow = "build/eco/pnr/pdm_partition/pdm_partition_ss.lib", typical = "build/eco/pnr/pdm_partition/pdm_partition_tt.lib", fast = "build/eco/pnr/pdm_partition/pdm_partition_ff.lib" }
report = "build/signoff/pdm_partition_eco/report.json"

# The top's layout is release 1.0's, its DEF a copy of that file. The
# sign-off command refuses a start layout that equals the final one, so the
# start is release 1.0's final netlist, and make eco-top-unchanged checks
# that the DEF is release 1.0's, byte for byte.
[frozen]
start = "build/pnr/pdm_top/final.v"
keep = ["netlist", "clock_tree", "ports"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
