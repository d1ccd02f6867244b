# Top-level sign-off, release 1.3: the register port's reset and the
# coupling's alignment, both levels laid out anew

include = ["signoff/pdm_top.limits.toml", "signoff/pdm_top.common.toml"]
design = "build/r13/src/designs/pdm_top.json"

[files]
synth = "build/r13/syn/pdm_top/synth.v"
def = "build/r13/pnr/pdm_top/final.def"
gds = "build/r13/pnr/pdm_top/final.gds"

[[macro]]
name = "pdm_partition"
lef = "build/r13/pnr/pdm_partition/pdm_partition.lef"
gds = "build/r13/pnr/pdm_partition/final.gds"
lib = { slow = "build/r13/pnr/pdm_partition/pdm_partition_ss.lib", typical = "build/r13/pnr/pdm_partition/pdm_partition_tt.lib", fast = "build/r13/pnr/pdm_partition/pdm_partition_ff.lib" }
report = "build/signoff/pdm_partition_r13/report.json"

# The chip's floorplan takes the new layout in release 1.2's place
[frozen]
start = "build/r12/pnr/pdm_top/final.def"
keep = ["outline", "pins", "pin_order", "ports"]
