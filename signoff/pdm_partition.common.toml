# Partition sign-off, settings of every release

patience = 3

# a channel buffer drives each input, and each output sees the channel wire and one buffer
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# part_index is tied at the top and never changes while the block runs
[[crossing]]
scheme = "static"
from = ["part_index"]
reason = "a strap tied to a constant in each copy at the top; the SDC bounds it only because it cannot take case analysis"
