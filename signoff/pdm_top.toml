# Top-level sign-off, release 1.0

include = ["signoff/pdm_top.limits.toml", "signoff/pdm_top.common.toml"]
design = "designs/pdm_top.json"

[files]
synth = "build/syn/pdm_top/synth.v"
def = "build/pnr/pdm_top/final.def"
gds = "build/pnr/pdm_top/final.gds"

[[macro]]
name = "pdm_partition"
lef = "build/pnr/pdm_partition/pdm_partition.lef"
gds = "build/pnr/pdm_partition/final.gds"
lib = { slow = "build/pnr/pdm_partition/pdm_partition_ss.lib", typical = "build/pnr/pdm_partition/pdm_partition_tt.lib", fast = "build/pnr/pdm_partition/pdm_partition_ff.lib" }
