# Partition port budgets and modes, releases 1.0 and 1.1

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

[[mode]]
name = "func"
sdc = ["constraints/pdm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdm_partition_shift.sdc"]
