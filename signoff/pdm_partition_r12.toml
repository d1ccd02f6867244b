# Partition sign-off, release 1.2: a new layout of release 1.1's function

include = ["signoff/pdm_partition.limits.toml", "signoff/pdm_partition_r12.ports.toml", "signoff/pdm_partition.common.toml"]
design = "build/eco/src/designs/pdm_partition.json"

[files]
synth = "build/eco/syn/pdm_partition/synth.v"
def = "build/r12/pnr/pdm_partition/final.def"
gds = "build/r12/pnr/pdm_partition/final.gds"

# The chip's floorplan takes the new layout in release 1.1's place
[frozen]
start = "build/eco/pnr/pdm_partition/final.def"
keep = ["outline", "pins", "pin_order", "ports"]

# Workload power at TT 5% below release 1.1's 63.72 mW
[[goal]]
figure = "power_mw"
max = 60.53
