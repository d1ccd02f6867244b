# Partition sign-off, release 1.3: the coupling's alignment, laid out anew

include = ["signoff/pdm_partition.limits.toml", "signoff/pdm_partition_r12.ports.toml", "signoff/pdm_partition.common.toml"]
design = "build/r13/src/designs/pdm_partition.json"

[files]
synth = "build/r13/syn/pdm_partition/synth.v"
def = "build/r13/pnr/pdm_partition/final.def"
gds = "build/r13/pnr/pdm_partition/final.gds"

# The chip's floorplan takes the new layout in release 1.2's place
[frozen]
start = "build/r12/pnr/pdm_partition/final.def"
keep = ["outline", "pins", "pin_order", "ports"]
