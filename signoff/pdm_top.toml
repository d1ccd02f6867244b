# Top-level sign-off

include = "signoff/pdm_top.limits.toml"
design = "designs/pdm_top.json"
patience = 4

[files]
synth = "build/syn/pdm_top/synth.v"
def = "build/pnr/pdm_top/final.def"
gds = "build/pnr/pdm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdm_top_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "pdm_partition"
lef = "build/pnr/pdm_partition/pdm_partition.lef"
gds = "build/pnr/pdm_partition/final.gds"
lib = { slow = "build/pnr/pdm_partition/pdm_partition_ss.lib", typical = "build/pnr/pdm_partition/pdm_partition_tt.lib", fast = "build/pnr/pdm_partition/pdm_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops of the end regions are swapped in after the floorplan and stitched into the partitions' chains by location"
