# Top-level sign-off, release 1.2: a new layout of both levels with release 1.1's function

include = ["signoff/pdm_top.limits.toml", "signoff/pdm_top.common.toml"]
design = "build/eco/src/designs/pdm_top.json"

[files]
synth = "build/syn/pdm_top/synth.v"
def = "build/r12/pnr/pdm_top/final.def"
gds = "build/r12/pnr/pdm_top/final.gds"

[[macro]]
name = "pdm_partition"
lef = "build/r12/pnr/pdm_partition/pdm_partition.lef"
gds = "build/r12/pnr/pdm_partition/final.gds"
lib = { slow = "build/r12/pnr/pdm_partition/pdm_partition_ss.lib", typical = "build/r12/pnr/pdm_partition/pdm_partition_tt.lib", fast = "build/r12/pnr/pdm_partition/pdm_partition_ff.lib" }
report = "build/signoff/pdm_partition_r12/report.json"

# The chip's floorplan takes the new layout in release 1.1's place. Release
# 1.1's top is release 1.0's layout, its DEF a copy of that file.
[frozen]
start = "build/eco/pnr/pdm_top/final.def"
keep = ["outline", "pins", "pin_order", "ports"]

# Workload power of the block at TT, partitions included, 5% below release 1.1's 388.82 mW
[[goal]]
figure = "power_mw"
max = 369.4
