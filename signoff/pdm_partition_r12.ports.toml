# Partition port budgets and modes, release 1.2

# Setup budgets as in release 1.0. The hold budget of each channel is split
# between its two ends: an input may change 15 ps after the mean clock
# arrival, and an output must hold for 30 ps, which covers the neighbours'
# clock skew (the constraints document, "Hold budgets").
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.015, 0.385]
output_ns = [-0.030, 0.385]

# every port at the tester budget in scan shift, with the same hold split
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.015, 2.5]
output_ns = [-0.030, 2.5]

[[mode]]
name = "func"
sdc = ["constraints/pdm_partition_func.sdc"]
vars = { CHANNEL_INPUT_HOLD_PS = "15", CHANNEL_OUTPUT_HOLD_PS = "30" }

[[mode]]
name = "shift"
sdc = ["constraints/pdm_partition_shift.sdc"]
vars = { CHANNEL_INPUT_HOLD_PS = "15", CHANNEL_OUTPUT_HOLD_PS = "30" }
