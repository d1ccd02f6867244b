# Partition sign-off, settings of releases 1.0 and 1.1

patience = 3

# Partition port budgets, against the mean clock arrival at the registers.
# Each side keeps 308 ps inside its partition, so that an output path, the channel
# (77 ps for its buffer, wire and trunk mismatch) and the next input path fit in
# one period less the setup uncertainty: 308 + 77 + 308 = 693 ps.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]

# every port at the tester budget in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# a channel buffer drives each input, and each output sees the channel wire and one buffer
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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

# part_index is tied at the top and never changes while the block runs
[[crossing]]
scheme = "static"
from = ["part_index"]
reason = "a strap tied to a constant in each copy at the top; the SDC bounds it only because it cannot take case analysis"
