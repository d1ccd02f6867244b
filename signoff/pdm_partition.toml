# Partition sign-off

include = "signoff/pdm_partition.limits.toml"
design = "designs/pdm_partition.json"
patience = 3

[files]
synth = "build/syn/pdm_partition/synth.v"
def = "build/pnr/pdm_partition/final.def"
gds = "build/pnr/pdm_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdm_partition_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
