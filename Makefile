# Shakuhachi-PDM build

SHELL := /bin/bash
.DEFAULT_GOAL := ci

PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/flat.mk

# Unit tests and model checks
.PHONY: unit model-test bench
unit:
	bash tests/unit/run_tracker.sh
	bash tests/unit/run_lane.sh
	bash tests/unit/run_smoke.sh

model-test:
	$(PYTHON) tests/test_model.py

bench:
	bash tests/run_bench.sh

# Sign-off checks of the sources
.PHONY: signoff-lock signoff-function
signoff-lock:
	$(SIGNOFF) lock

signoff-function:
	$(SIGNOFF) run signoff/pdm_partition.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/pdm_partition.function
	$(SIGNOFF) run signoff/pdm_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/pdm_top.function

# Mutants of the RTL against the testbench
.PHONY: signoff-mutants
signoff-mutants:
	$(SIGNOFF) run signoff/pdm_partition.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/pdm_partition.mutants
	$(SIGNOFF) run signoff/pdm_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/pdm_top.mutants

# Constraints and taps on the placed layouts
.PHONY: signoff-early
signoff-early: place-partition place-top
	$(SIGNOFF) run signoff/pdm_partition.toml --early $(PNR_PART)/place.def -j $(SIGNOFF_CORES) --out build/signoff/pdm_partition.early
	$(SIGNOFF) run signoff/pdm_top.toml --early $(PNR_TOP)/place.def -j $(SIGNOFF_CORES) --out build/signoff/pdm_top.early

# Equivalence of the last netlists of the flow, scan flops in, against the RTL
.PHONY: eq-final
eq-final: final-partition final-top
	$(MAKE) eq-partition NETLIST=$(PNR_PART)/final.v
	$(MAKE) eq-top NETLIST=$(PNR_TOP)/final.v

# Routing, grid, macros and timing of the routed levels
SIGNOFF_ROUTED = routing,macros,grid,placement,parasitics,corners,slack,electrical,constrained,sdc,exceptions
.PHONY: signoff-routed
signoff-routed: layout
	$(SIGNOFF) run signoff/pdm_partition.toml --only $(SIGNOFF_ROUTED) -j $(SIGNOFF_CORES) --out build/signoff/pdm_partition.routed
	$(SIGNOFF) run signoff/pdm_top.toml --only $(SIGNOFF_ROUTED) -j $(SIGNOFF_CORES) --out build/signoff/pdm_top.routed

# Every check of the sign-off command, partition first, then the project's own
# checks. Every part runs even when an earlier one fails, so that one run lists
# every miss; the target fails at the end. SIGNOFF_FLAGS takes --release or --record.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: layout
	@failed=""; \
	run() { part=$$1; shift; echo "signoff: $$part"; "$$@" || failed="$$failed $$part"; }; \
	run pdm_partition $(SIGNOFF) run signoff/pdm_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	run pdm_top $(SIGNOFF) run signoff/pdm_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	run scan-sim $(MAKE) scan-sim SCAN_STAGE=final; \
	for part in xprop-sim flat-timing level-report ir-sum; do run $$part $(MAKE) $$part; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# Hand-off views of both levels for the chip's integration: GDS, LEF,
# Liberty at each corner, final netlist, extracted SPEF, the constraints of
# each mode and the cell-list and Vt report of the final layout
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS ?= ss tt ff
.PHONY: handoff
handoff: layout abstract-top
	rm -rf $(HANDOFF_DIR)
	@set -e; for level in pdm_partition pdm_top; do \
	  out=$(HANDOFF_DIR)/$$level; src=$(PNR_DIR)/$$level; mkdir -p $$out; \
	  cp $$src/final.gds $$out/$$level.gds; \
	  cp $$src/$$level.lef $$out/$$level.lef; \
	  for corner in $(HANDOFF_CORNERS); do cp $$src/$${level}_$$corner.lib $$out/; done; \
	  cp $$src/final.v $$out/$$level.v; \
	  cp $$src/final.spef $$out/$$level.spef; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $$out/; \
	done
	$(MAKE) cellrpt-partition NETLIST=$(PNR_PART)/final.def CELLRPT_OUT=$(HANDOFF_DIR)/pdm_partition/cells.rpt
	$(MAKE) cellrpt-top NETLIST=$(PNR_TOP)/final.def CELLRPT_OUT=$(HANDOFF_DIR)/pdm_top/cells.rpt
	{ echo "Shakuhachi-PDM hand-off views, commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"; \
	  echo "The SRAM fakeram7_128x64 is the kit's: its LEF and Liberty are not copied here."; \
	  echo "The constraints source the sign-off command's port budget procedures (sdc.tcl)."; \
	  echo; cd $(HANDOFF_DIR) && find . -type f ! -name 'MANIFEST*' | sort | xargs sha256sum; } > $(HANDOFF_DIR)/MANIFEST.new
	mv $(HANDOFF_DIR)/MANIFEST.new $(HANDOFF_DIR)/MANIFEST
	@echo "handoff: $$(grep -c '  ./' $(HANDOFF_DIR)/MANIFEST) files in $(HANDOFF_DIR)"

# Picture of the routed top for the README, signal metals M2 to M5
.PHONY: doc-picture
doc-picture: gds-top
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(PNR_TOP)/final.gds --out doc/images/pdm_top.png --width 1400 --top-layer M5

# Everything that a landing must pass
.PHONY: ci
ci: signoff-lock unit model-test xprop-sim signoff-function signoff-mutants cells synth-partition synth-top cellrpt-partition cellrpt-top pnr check-floorplan scan-sim signoff-early layout eq-final signoff-routed
