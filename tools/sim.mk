# Scan and four-state simulation

SIM_THREADS ?= 4
SIM_SEED ?= 1
SCAN_STAGE ?= place

# Goals that write the netlists of SCAN_STAGE; empty to take the files as they are
SCAN_GOALS ?= $(if $(filter place,$(SCAN_STAGE)),place-partition place-top)

sim_env = SIMULATOR=tools/sim.sh SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED)

# Shift, capture and unload through every chain of the top's netlist at SCAN_STAGE
.PHONY: scan-sim
scan-sim: $(SCAN_GOALS)
	$(sim_env) SCAN_STAGE=$(SCAN_STAGE) bash tests/scan/run_scan.sh

# No unknown control output after reset, at the top and in the partition
.PHONY: xprop-sim
xprop-sim:
	$(sim_env) bash tests/xprop/run_xprop.sh
