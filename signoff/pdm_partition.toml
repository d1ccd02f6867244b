# Partition sign-off, release 1.0

include = ["signoff/pdm_partition.limits.toml", "signoff/pdm_partition.ports.toml", "signoff/pdm_partition.common.toml"]
design = "designs/pdm_partition.json"

[files]
synth = "build/syn/pdm_partition/synth.v"
def = "build/pnr/pdm_partition/final.def"
gds = "build/pnr/pdm_partition/final.gds"
