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

SIGNOFF_FUNCTION = lock,design,bench,coverage
signoff-function:
	$(SIGNOFF) run signoff/pdm_partition.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/signoff/pdm_partition.function
	$(SIGNOFF) run signoff/pdm_top.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/signoff/pdm_top.function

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

# Sign-off of the present release, 1.3, from a clean checkout: release
# 1.2's layout, which its frozen tables start from, beside the layout of
# release 1.3, then every check of the sign-off command on release 1.3,
# partition first, and the project's own checks. SIGNOFF_FLAGS takes
# --release or --record.
#
# The two layouts run side by side on 8 cores each, the thread count that
# their recorded results were made with. A whole sign-off run at this size
# takes most of the machine's 47 GB, so the sign-off of earlier releases
# (signoff-1.0, signoff-1.1, signoff-1.1-all, signoff-1.2) runs only by its
# own target.
SIGNOFF_FLAGS ?=
SIGNOFF_RELEASE_JOBS ?= 1
SIGNOFF_RELEASE_CORES ?= 8
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.1-all signoff-layouts
signoff: signoff-layouts
	@$(MAKE) --no-print-directory signoff-1.3 SIGNOFF_CORES=$(SIGNOFF_RELEASE_CORES) FLAT_THREADS=$(SIGNOFF_RELEASE_CORES)

# Synthesis first, then both layouts, without their synthesis goals
signoff-layouts:
	@$(MAKE) --no-print-directory cells synth-top eco-synth r13-synth
	@$(MAKE) --no-print-directory -j 2 layout-1.2 layout-1.3 R12_GOALS="$(r12_no_goals)" R13_GOALS="$(r12_no_goals)"

signoff-1.1-all: layout eco-layout
	@$(MAKE) --no-print-directory -j $(SIGNOFF_RELEASE_JOBS) signoff-1.0 signoff-1.1 \
	  SIGNOFF_CORES=$(SIGNOFF_RELEASE_CORES) FLAT_THREADS=$(SIGNOFF_RELEASE_CORES)
	@echo "signoff: every part of releases 1.0 and 1.1 passed"

signoff_run = failed=""; \
  run() { part=$$1; shift; echo "signoff: $$part"; "$$@" || failed="$$failed $$part"; }

signoff-1.0: layout
	@$(signoff_run); \
	run pdm_partition $(SIGNOFF) run signoff/pdm_partition.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	run pdm_top $(SIGNOFF) run signoff/pdm_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	run scan-sim $(MAKE) scan-sim SCAN_STAGE=final; \
	for part in xprop-sim flat-timing level-report ir-sum; do run $$part $(MAKE) $$part; done; \
	if [ -n "$$failed" ]; then echo "signoff: release 1.0 failed:$$failed"; exit 1; fi; \
	echo "signoff: every part of release 1.0 passed"

signoff-1.1: eco-layout
	@$(signoff_run); \
	run pdm_partition_eco $(SIGNOFF) run signoff/pdm_partition_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	run pdm_top_eco $(SIGNOFF) run signoff/pdm_top_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	for part in eco-top-unchanged scan-sim-eco xprop-sim-eco flat-timing-eco ir-sum-eco eco-mutants; do run $$part $(MAKE) $$part; done; \
	if [ -n "$$failed" ]; then echo "signoff: release 1.1 failed:$$failed"; exit 1; fi; \
	echo "signoff: every part of release 1.1 passed"

# Hand-off views of both levels for the chip's integration: GDS, abstract
# LEF, final netlist, extracted SPEF at each corner and its comparison with
# the sign-off runs' extraction, Liberty views and stand-alone constraints of
# each mode and corner, the cell-list and Vt report, the comparison of the
# top's timing views with flat timing, and a manifest
include tools/handoff.mk

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_MODES ?= func shift
HANDOFF_VIEW_CORNERS ?= ss ff
HANDOFF_KIT ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_SRAM_VIEWS ?= $(HANDOFF_KIT)/lef/fakeram7_128x64.lef $(HANDOFF_KIT)/lib/NLDM/fakeram7_128x64.lib
# The sign-off runs whose extraction the hand-off SPEF must equal
HANDOFF_SIGNOFF_DIR ?= build/signoff
HANDOFF_SIGNOFF_pdm_partition ?= $(HANDOFF_SIGNOFF_DIR)/pdm_partition
HANDOFF_SIGNOFF_pdm_top ?= $(HANDOFF_SIGNOFF_DIR)/pdm_top

# The hand-off SPEF is extracted in OpenROAD, the extractor of the sign-off runs
OPENROAD ?= openroad
EXTRACT_THREADS ?= 1

# Goals that write the final layouts and views; empty to take the files as they are
HANDOFF_GOALS ?= layout abstract-top

# Pin edges that each abstract must show
HANDOFF_EDGES_pdm_partition := --edge '*west*=west' --edge 'scan_in*=west' --edge '*east*=east' \
  --edge 'scan_out*=east' --edge core_clk=north --edge core_rst_n=north --edge scan_en=north \
  --edge scan_mode=north --edge 'part_index*=north'
HANDOFF_EDGES_pdm_top := --aspect 4 --edge 'chn_*=south' --edge 'dmp_*=north' --edge core_clk=west \
  --edge reg_clk=west --edge core_rst_n=west --edge reg_rst_n=west --edge 'csr_*=west' \
  --edge scan_en=west --edge scan_mode=west --edge 'scan_in*=west' --edge 'scan_out*=east'

# Arcs that each mode's views must and must not hold. scan_en is held at 0 in
# func and free in shift, and scan_mode is held in both. In shift every scan
# and reset input has setup and hold, with the reset bypass open; in func the
# top's scan and reset inputs are asynchronous, bounded by a maximum delay
# alone, while the partition's are timed against core_clk.
HANDOFF_ARCS_common := --arcs 'scan_out*=rising_edge' --arcs 'scan_mode=none' \
  --arcs 'core_clk=min_clock_tree_path,max_clock_tree_path'
HANDOFF_ARCS_pdm_partition_func := --arcs 'scan_en=none' \
  --arcs 'scan_in*=setup_rising,hold_rising' --arcs 'core_rst_n=setup_rising,hold_rising'
HANDOFF_ARCS_pdm_partition_shift := --arcs 'scan_en=setup_rising,hold_rising' \
  --arcs 'scan_in*=setup_rising,hold_rising' --arcs 'core_rst_n=setup_rising,hold_rising'
HANDOFF_ARCS_pdm_top_func := --arcs 'scan_en=none' --arcs 'reg_clk=min_clock_tree_path,max_clock_tree_path' \
  --arcs 'scan_in*=setup_rising' --arcs '*_rst_n=setup_rising'
HANDOFF_ARCS_pdm_top_shift := --arcs 'scan_en=setup_rising,hold_rising' \
  --arcs 'reg_clk=min_clock_tree_path,max_clock_tree_path' \
  --arcs 'scan_in*=setup_rising,hold_rising' --arcs '*_rst_n=setup_rising,hold_rising'

# Paths that the top's timing measures in both readings, each a check and the
# path's pins, apart by ';' (-to_pin: a partition pin, an endpoint of its view):
# the worst paths of every kind whose readings differ by more than 5 ps, a
# selected bus slot in each transition, and the reset bypass
handoff_trace_slot := setup -rise_through u_part_2/bus_east_out_data[193] -to_pin u_part_3/bus_west_in_data[193]; \
  setup -fall_through u_part_2/bus_east_out_data[193] -to_pin u_part_3/bus_west_in_data[193]; \
  setup -through u_part_2/bus_east_out_data[160] -to_pin u_part_3/bus_west_in_data[160]; \
  setup -through u_part_1/bus_east_out_data[160] -to_pin u_part_2/bus_west_in_data[160]; \
  setup -through u_part_2/bus_east_out_data[194] -to_pin u_part_3/bus_west_in_data[194]
handoff_trace_ports := setup -from chn_data[11] -to u_in_xbar.chn_data_q[11]$$_DFF_P_/D; \
  setup -to dmp_data[87]; hold -to dmp_data[356]; hold -to csr_rdata[30]
handoff_trace_reset := hold -to_pin u_part_2/core_rst_n; setup -to_pin u_part_2/core_rst_n
# The first flop of chain 14 at the top, which the stitch by location picks
HANDOFF_SCAN_FIRST_BIT ?= 11
handoff_trace_shift := setup -from scan_en -to_pin u_part_5/scan_en; \
  setup -from scan_en -to u_out_xbar.dmp_data[135]$$_SDFF_PP0_/SE; \
  hold -from scan_in[14] -to u_csr_frontend.held_wdata[$(HANDOFF_SCAN_FIRST_BIT)]$$_DFFE_PP_/SI; setup -to scan_out[1]
HANDOFF_TRACE_func_ss := $(handoff_trace_slot); $(handoff_trace_ports); $(handoff_trace_reset)
HANDOFF_TRACE_func_ff := $(handoff_trace_slot); $(handoff_trace_ports); $(handoff_trace_reset)
HANDOFF_TRACE_shift_ss := $(handoff_trace_slot); $(handoff_trace_ports); $(handoff_trace_reset); $(handoff_trace_shift)
HANDOFF_TRACE_shift_ff := $(handoff_trace_slot); $(handoff_trace_ports); $(handoff_trace_reset); $(handoff_trace_shift)

# The partition's views of a mode, CORNER left for the session to fill
handoff_partition_lib = PNR_PARTITION_LIB=$(HANDOFF_DIR)/pdm_partition/pdm_partition_$(1)_CORNER.lib
handoff_partition_lef_pdm_partition :=
handoff_partition_lef_pdm_top := PNR_PARTITION_LEF=$(PNR_PART)/pdm_partition.lef

# make handoff writes the views of the present release, 1.3, into
# build/handoff-1.3 (handoff-1.3 below). handoff-1.0 and handoff-eco write
# those of releases 1.0 and 1.1 into build/handoff and build/handoff-1.1.
# handoff-views writes one release's views from PNR_DIR into HANDOFF_DIR.
.PHONY: handoff handoff-1.0 handoff-views handoff-self-test
handoff: handoff-1.3

handoff-1.0: $(HANDOFF_GOALS)
	@$(MAKE) --no-print-directory handoff-views HANDOFF_GOALS=

handoff-views: $(HANDOFF_GOALS)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@set -e; $(foreach level,pdm_partition pdm_top,\
	  out=$(HANDOFF_DIR)/$(level); src=$(PNR_DIR)/$(level); mkdir -p $$out $(HANDOFF_WORK)/$(level); \
	  echo "handoff: $(level) GDS, LEF and netlist"; \
	  cp $$src/final.gds $$out/$(level).gds; \
	  cp $$src/$(level).lef $$out/$(level).lef; \
	  cp $$src/final.v $$out/$(level).v;)
	@set -e; $(foreach level,pdm_partition pdm_top,\
	  work=$(HANDOFF_WORK)/$(level); \
	  echo "handoff: $(level) extraction at $(HANDOFF_CORNERS)"; \
	  FLOW_HOME=$(FLOW_HOME) PNR_BLOCK=$(level) PNR_OUT=$$work EXTRACT_DEF=$(PNR_DIR)/$(level)/final.def \
	    $(handoff_partition_lef_$(level)) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    $(OPENROAD) -no_splash -no_init -threads $(EXTRACT_THREADS) -exit scripts/extract_corners.tcl \
	    > $$work/extract.log 2>&1 || { tail -20 $$work/extract.log; echo "handoff: extraction of $(level) failed"; exit 1; }; \
	  grep -E '^extract: $(level)' $$work/extract.log; \
	  for corner in $(HANDOFF_CORNERS); do mv $$work/$(level)_$$corner.spef $(HANDOFF_DIR)/$(level)/; done;)
	@failed=0; $(foreach level,pdm_partition pdm_top,\
	  for corner in $(HANDOFF_CORNERS); do \
	    $(PYTHON) scripts/compare_spef.py --spef $(HANDOFF_DIR)/$(level)/$(level)_$$corner.spef \
	      --reference $(HANDOFF_SIGNOFF_$(level))/parasitics/$${corner^^}.spef || failed=$$((failed + 1)); \
	  done; \
	  $(PYTHON) scripts/compare_spef.py --spef $(PNR_DIR)/$(level)/final.spef \
	    --reference $(HANDOFF_DIR)/$(level)/$(level)_ss.spef --figures-only \
	    --out $(HANDOFF_DIR)/$(level)/$(level)_extraction.txt || failed=$$((failed + 1));) \
	[ $$failed -eq 0 ] || { echo "handoff: $$failed extractions differ from the sign-off runs' or could not be read"; exit 1; }
	@set -e; $(foreach level,pdm_partition pdm_top,\
	  work=$(HANDOFF_WORK)/$(level); \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $(level) timing view of $$mode at $$corner"; \
	    FLOW_HOME=$(FLOW_HOME) PNR_BLOCK=$(level) PNR_OUT=$$work PNR_CELLS=$(PNR_CELLS) \
	      $(if $(filter pdm_top,$(level)),$(call handoff_partition_lib,$${mode})) \
	      PNR_SDC=constraints/$(level)_$$mode.sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      VIEW_ODB=$(PNR_DIR)/$(level)/final.odb VIEW_SPEF=$(HANDOFF_DIR)/$(level)/$(level)_$$corner.spef \
	      VIEW_LIB=$(HANDOFF_DIR)/$(level)/$(level)_$${mode}_$$corner.lib \
	      $(call handoff_session,$$work/view_$${mode}_$$corner.log,scripts/write_view.tcl,^view: ); \
	  done; done;)
	@failed=0; $(foreach level,pdm_partition pdm_top,$(foreach mode,$(HANDOFF_MODES),\
	  $(PYTHON) scripts/check_views.py --lef $(HANDOFF_DIR)/$(level)/$(level).lef --cell $(level) \
	    $(HANDOFF_ARCS_common) $(HANDOFF_ARCS_$(level)_$(mode)) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).lib) \
	    || failed=$$((failed + 1));)) \
	[ $$failed -eq 0 ] || { echo "handoff: $$failed sets of timing views fail their check"; exit 1; }
	@set -e; failed=0; $(foreach level,pdm_partition pdm_top,\
	  work=$(HANDOFF_WORK)/$(level); \
	  for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    sdc=$(HANDOFF_DIR)/$(level)/$(level)_$${mode}_$$corner.sdc; \
	    echo "handoff: $(level) constraints of $$mode at $$corner"; \
	    for step in write verify; do \
	      FLOW_HOME=$(FLOW_HOME) PNR_BLOCK=$(level) PNR_OUT=$$work \
	        $(if $(filter pdm_top,$(level)),$(call handoff_partition_lib,$${mode})) \
	        HANDOFF_STEP=$$step HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        HANDOFF_ODB=$(PNR_DIR)/$(level)/final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/$(level)/$(level)_$$corner.spef \
	        HANDOFF_SOURCE_SDC=constraints/$(level)_$$mode.sdc HANDOFF_SDC=$$sdc \
	        HANDOFF_SLACKS=$$work/$${mode}_$$corner.$$step.slacks \
	        $(call handoff_session,$$work/sdc_$${mode}_$${corner}_$$step.log,scripts/handoff_sdc.tcl,^handoff: [0-9]+ budgets); \
	    done; \
	    $(PYTHON) scripts/check_handoff_sdc.py --sdc $$sdc --reference-slacks $$work/$${mode}_$$corner.write.slacks \
	      --slacks $$work/$${mode}_$$corner.verify.slacks || failed=$$((failed + 1)); \
	  done; done;) \
	[ $$failed -eq 0 ] || { echo "handoff: $$failed constraint files fail their check"; exit 1; }
	@failed=0; $(foreach level,pdm_partition pdm_top,\
	  $(PYTHON) scripts/check_abstract.py --macro $(level) --lef $(HANDOFF_DIR)/$(level)/$(level).lef \
	    --def $(PNR_DIR)/$(level)/final.def $(HANDOFF_EDGES_$(level)) || failed=$$((failed + 1));) \
	[ $$failed -eq 0 ] || { echo "handoff: $$failed abstracts differ from their layout"; exit 1; }
	@failed=0; $(foreach level,pdm_partition pdm_top,\
	  echo "handoff: $(level) cell-list and Vt report of the final layout"; \
	  $(PYTHON) scripts/cell_report.py $(PNR_DIR)/$(level)/final.def --level $(level) --cells $(SYNTH_CELLS) \
	    $(CELLRPT_ARGS_$(level)) --out $(HANDOFF_DIR)/$(level)/$(level)_cells.rpt > $(HANDOFF_WORK)/$(level)/cells.log \
	    || failed=$$((failed + 1)); \
	  grep -E '^(  SLVT|off-list|clock buffers|result|error)' $(HANDOFF_WORK)/$(level)/cells.log || true;) \
	[ $$failed -eq 0 ] || { echo "handoff: $$failed cell reports fail"; exit 1; }
	@set -e; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_VIEW_CORNERS),\
	  for reading in liberty flat; do \
	    work=$(HANDOFF_WORK)/views/$${reading}_$(mode)_$(corner); mkdir -p $$work; \
	    echo "handoff: top timing, $(mode) at $(corner), partitions by $$reading"; \
	    FLOW_HOME=$(FLOW_HOME) PNR_BLOCK=pdm_top PNR_OUT=$$work $(call handoff_partition_lib,$(mode)) \
	      VIEW_READING=$$reading VIEW_MODE=$(mode) VIEW_CORNER=$(corner) VIEW_PARTITION_CELL=pdm_partition \
	      VIEW_TOP_NETLIST=$(PNR_TOP)/final.v VIEW_TOP_SPEF=$(HANDOFF_DIR)/pdm_top/pdm_top_$(corner).spef \
	      VIEW_PARTITION_NETLIST=$(PNR_PART)/final.v \
	      VIEW_PARTITION_SPEF=$(HANDOFF_DIR)/pdm_partition/pdm_partition_$(corner).spef \
	      VIEW_SDC=constraints/pdm_top_$(mode).sdc VIEW_TRACE='$(HANDOFF_TRACE_$(mode)_$(corner))' \
	      $(call handoff_session,$$work/timing.log,scripts/view_timing.tcl,^view: (done|budgets|measured)); \
	  done;))
	$(PYTHON) scripts/compare_views.py --work $(HANDOFF_WORK)/views --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_VIEW_CORNERS) --out $(HANDOFF_DIR)/pdm_top/pdm_top_timing_views.txt
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --write --kit $(HANDOFF_KIT) \
	  $(addprefix --named ,$(HANDOFF_SRAM_VIEWS))
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR)

# Hand-off views of release 1.1 beside those of release 1.0: the top's
# layout files of release 1.0 with the ECO's GDS and partition, checked
# against the ECO's sign-off runs
HANDOFF_ECO_DIR ?= build/handoff-1.1
.PHONY: handoff-eco
handoff-eco: eco-layout abstract-top
	@set -e; for file in final.def final.odb final.v final.spef pdm_top.lef; do \
	  cp $(PNR_TOP)/$$file $(ECO_TOP)/$$file; done
	$(MAKE) --no-print-directory handoff-views PNR_DIR=$(ECO_PNR) HANDOFF_GOALS= HANDOFF_DIR=$(HANDOFF_ECO_DIR) \
	  HANDOFF_WORK=$(HANDOFF_ECO_DIR).work HANDOFF_SIGNOFF_pdm_partition=build/signoff/pdm_partition_eco \
	  HANDOFF_SIGNOFF_pdm_top=build/signoff/pdm_top_eco

# Hand-off views of release 1.2, checked against its sign-off runs. The
# partition's constraints take the release's channel hold budget.
HANDOFF_R12_DIR ?= build/handoff-1.2
.PHONY: handoff-1.2
handoff-1.2:
	@$(r12_make) layout abstract-top
	$(R12_CHANNEL_HOLD) $(MAKE) --no-print-directory handoff-views PNR_DIR=$(R12_PNR) HANDOFF_GOALS= \
	  HANDOFF_DIR=$(HANDOFF_R12_DIR) HANDOFF_WORK=$(HANDOFF_R12_DIR).work \
	  HANDOFF_SIGNOFF_pdm_partition=build/signoff/pdm_partition_r12 HANDOFF_SIGNOFF_pdm_top=build/signoff/pdm_top_r12

# Hand-off views of release 1.3, checked against its sign-off runs
HANDOFF_R13_DIR ?= build/handoff-1.3
.PHONY: handoff-1.3
handoff-1.3:
	@$(r13_make) layout abstract-top
	$(R12_CHANNEL_HOLD) $(MAKE) --no-print-directory handoff-views PNR_DIR=$(R13_PNR) HANDOFF_GOALS= HANDOFF_SCAN_FIRST_BIT=13 \
	  HANDOFF_DIR=$(HANDOFF_R13_DIR) HANDOFF_WORK=$(HANDOFF_R13_DIR).work \
	  HANDOFF_SIGNOFF_pdm_partition=build/signoff/pdm_partition_r13 HANDOFF_SIGNOFF_pdm_top=build/signoff/pdm_top_r13

# The partition's func view at SS written with part_index held at one copy's
# index, against the delivered view, which leaves part_index free: the arcs
# of HANDOFF_STUDY_PINS in both. It reads the hand-off files as they are.
HANDOFF_STUDY_INDEX ?= 3
HANDOFF_STUDY_PINS ?= bus_west_in_data[193] bus_west_in_data[160] bus_east_out_data[193]
.PHONY: handoff-index-study
handoff-index-study:
	@set -e; work=$(HANDOFF_WORK)/index_study; mkdir -p $$work; \
	{ echo "# Generated by make handoff-index-study: the partition's func constraints with"; \
	  echo "# part_index held at $(HANDOFF_STUDY_INDEX), one copy's tie in the top"; \
	  echo "source constraints/pdm_partition_func.sdc"; \
	  for bit in 0 1 2; do echo "set_case_analysis $$(( ($(HANDOFF_STUDY_INDEX) >> bit) & 1 )) [get_ports {part_index[$$bit]}]"; done; \
	} > $$work/held.sdc; \
	FLOW_HOME=$(FLOW_HOME) PNR_BLOCK=pdm_partition PNR_OUT=$$work PNR_CELLS=$(PNR_CELLS) PNR_SDC=$$work/held.sdc \
	  VIEW_MODE=func VIEW_CORNER=ss VIEW_ODB=$(PNR_PART)/final.odb \
	  VIEW_SPEF=$(HANDOFF_DIR)/pdm_partition/pdm_partition_ss.spef VIEW_LIB=$$work/pdm_partition_func_ss_index$(HANDOFF_STUDY_INDEX).lib \
	  $(call handoff_session,$$work/view.log,scripts/write_view.tcl,^view: ); \
	for pin in $(HANDOFF_STUDY_PINS); do \
	  $(PYTHON) scripts/view_arcs.py --pin "$$pin" $(HANDOFF_DIR)/pdm_partition/pdm_partition_func_ss.lib \
	    $$work/pdm_partition_func_ss_index$(HANDOFF_STUDY_INDEX).lib; \
	done | tee $$work/arcs.txt

# The hand-off checks, each on its own cases
handoff-self-test:
	$(PYTHON) scripts/check_abstract.py --self-test
	$(PYTHON) scripts/check_handoff_sdc.py --self-test
	$(PYTHON) scripts/compare_spef.py --self-test
	$(PYTHON) scripts/check_views.py --self-test
	$(PYTHON) scripts/handoff_manifest.py --self-test $(word 1,$(HANDOFF_SRAM_VIEWS))

# Area that each layout stage adds, by class, and its check's own cases
.PHONY: stage-area stage-area-self-test
stage-area: eco-partition final-partition
	$(PYTHON) scripts/stage_area.py --dir $(PNR_PART)

stage-area-self-test:
	$(PYTHON) scripts/stage_area.py --self-test

# The other checks of release 1.2's scripts, each on its own cases
.PHONY: script-self-test
script-self-test:
	$(PYTHON) scripts/compare_parasitics.py --self-test
	$(PYTHON) scripts/power_breakdown.py --self-test
	$(PYTHON) scripts/vt_report.py --self-test
	$(PYTHON_EXE) scripts/layout_picture.py --self-test
	$(PYTHON_EXE) scripts/routed_picture.py --self-test

# Floorplan and routed pictures of the present release for the README and
# the documents, the top and one partition. doc/images/ holds the files that
# this target writes.
PICTURE_DIR ?= $(R13_PNR)
PICTURE_CAPTION ?= release 1.3, final layout
.PHONY: doc-picture
doc-picture:
	@$(r13_make) gds-partition gds-top
	$(PYTHON_EXE) scripts/routed_picture.py --gds $(PICTURE_DIR)/pdm_partition/final.gds \
	  --layers M1,M2,M3,M4,M5,M6 --detail 53,83,59,89 --caption "$(PICTURE_CAPTION)" --width 1000 \
	  --out doc/images/pdm_partition_routed.png
	$(PYTHON_EXE) scripts/routed_picture.py --gds $(PICTURE_DIR)/pdm_top/final.gds \
	  --layers M2,M3,M4,M5,M6,M7 --detail 133,88,145,100 --caption "$(PICTURE_CAPTION)" --width 1400 \
	  --out doc/images/pdm_top_routed.png
	$(PYTHON_EXE) scripts/layout_picture.py --view top --def $(PICTURE_DIR)/pdm_top/final.def \
	  --partition-def $(PICTURE_DIR)/pdm_partition/final.def \
	  --lef $(PNR_PLATFORM)/lef/fakeram7_128x64.lef --width 1400 --out doc/images/pdm_top.png
	$(PYTHON_EXE) scripts/layout_picture.py --view partition --def $(PICTURE_DIR)/pdm_partition/final.def \
	  --lef $(PNR_PLATFORM)/lef/fakeram7_128x64.lef --width 600 --out doc/images/pdm_partition.png

# Release 1.1: the tracker hold ECO
#
# The patches of eco/ apply to a copy of the frozen sources, whose design
# files name the patched copies. Release 1.0's sources stay as they are.
include tools/eco.mk

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl model tb tests designs
ECO_CASES := hold

# Apply the patches to a fresh copy, then update the working copy only where
# content changed, so that later steps see content, not dates
.PHONY: eco-src
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r $(ECO_COPIED) $(ECO_SRC).new/
	@set -e; for patch in $(ECO_PATCHES); do \
	  patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SRC).new < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@sed -i -E -e 's#"(rtl|tb|tests|model)/#"$(ECO_SRC)/\1/#g' \
	  -e 's#"(\+test=[^"]*)"#"\1 +cases=$(ECO_SRC)/tests/cases"#' $(ECO_SRC).new/designs/*.json
	@cd $(ECO_SRC).new && $(PYTHON) tests/cases/gen_cases.py $(ECO_CASES) > /dev/null
	@mkdir -p $(ECO_SRC) && rsync -rc --delete --exclude build $(ECO_SRC).new/ $(ECO_SRC)/ && rm -rf $(ECO_SRC).new
	@echo "eco: $(words $(ECO_PATCHES)) patches applied to $(ECO_SRC)"

# The source checks of the patched copy
.PHONY: eco-unit eco-model-test eco-bench
eco-unit: eco-src
	cd $(ECO_SRC) && bash tests/unit/run_tracker.sh && bash tests/unit/run_lane.sh && bash tests/unit/run_smoke.sh

eco-model-test: eco-src
	cd $(ECO_SRC) && $(PYTHON) tests/test_model.py

eco-bench: eco-src
	cd $(ECO_SRC) && BENCH_BUILD=build/tb bash tests/run_bench.sh

# The project's own checks on release 1.1: the scan chains through the ECO's
# partition, four-state runs of the patched RTL, flat timing with the new
# partition in every slot, and the rail drop over both levels
.PHONY: scan-sim-eco xprop-sim-eco flat-timing-eco ir-sum-eco eco-top-unchanged
eco-top-unchanged: eco-layout
	@if cmp -s $(PNR_TOP)/final.def $(ECO_TOP)/final.def; then \
	  echo "PASS top layout: $(ECO_TOP)/final.def is release 1.0's, $$(sha256sum < $(ECO_TOP)/final.def | cut -c1-16)"; \
	else echo "FAIL top layout: $(ECO_TOP)/final.def differs from release 1.0's"; exit 1; fi

scan-sim-eco: eco-layout
	$(sim_env) SCAN_STAGE=final SCAN_PARTITION_NETLIST=$(ECO_PART)/final.v SCAN_BUILD=$(ECO_DIR)/xsim/scan \
	  bash tests/scan/run_scan.sh

xprop-sim-eco: eco-src
	$(sim_env) XPROP_RTL=$(ECO_SRC)/rtl XPROP_BUILD=$(ECO_DIR)/xsim/xprop bash tests/xprop/run_xprop.sh

flat-timing-eco: eco-layout
	$(MAKE) --no-print-directory flat-timing FLAT_GOALS= FLAT_PART_DIR=$(ECO_PART) FLAT_DIR=$(ECO_DIR)/flat

ir-sum-eco:
	$(MAKE) --no-print-directory ir-sum IR_PARTITION_REPORT=build/signoff/pdm_partition_eco/report.json \
	  IR_TOP_REPORT=build/signoff/pdm_top_eco/report.json REPORT_DIR=$(ECO_DIR)/reports

# Mutants of the lines that release 1.1 changes, against the testbench
ECO_MUTANT_JOBS ?= 2
.PHONY: eco-mutants
eco-mutants: eco-src
	$(PYTHON) scripts/eco_mutants.py --source $(ECO_SRC) --mutants tests/cases/eco_mutants.txt \
	  --work $(ECO_DIR)/mutants --jobs $(ECO_MUTANT_JOBS) --out $(ECO_DIR)/mutants/report.txt

# Sign-off groups of the ECO's configurations
.PHONY: signoff-function-eco signoff-mutants-eco
signoff-function-eco: eco-src
	$(SIGNOFF) run signoff/pdm_partition_eco.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/signoff/pdm_partition_eco.function
	$(SIGNOFF) run signoff/pdm_top_eco.toml --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/signoff/pdm_top_eco.function

signoff-mutants-eco: eco-src
	$(SIGNOFF) run signoff/pdm_partition_eco.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/pdm_partition_eco.mutants
	$(SIGNOFF) run signoff/pdm_top_eco.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/pdm_top_eco.mutants

# Release 1.2: a new layout of release 1.1's function
#
# Both levels are laid out again from release 1.1's netlists, in release
# 1.1's outlines, pins and places, with the settings of flow/release-1.2 on
# top of each level's own. The build goes to its own folder, so that releases
# 1.0 and 1.1 build beside it unchanged.
R12_DIR ?= build/r12
R12_PNR := $(R12_DIR)/pnr
R12_PART := $(R12_PNR)/pdm_partition
R12_TOP := $(R12_PNR)/pdm_top
R12_SETTINGS := flow/release-1.2/pdm_partition.tcl flow/release-1.2/pdm_top.tcl

# The channel hold budgets, for the sessions that read the partition's
# constraints without the layout settings, which set them for the layout
R12_CHANNEL_HOLD = CHANNEL_INPUT_HOLD_PS=15 CHANNEL_OUTPUT_HOLD_PS=30

R12_GOALS ?= PNR_SYNTH_GOAL_pdm_partition=eco-synth
r12_make = $(R12_CHANNEL_HOLD) $(MAKE) --no-print-directory PNR_DIR=$(R12_PNR) \
  PNR_NETLIST_pdm_partition=$(ECO_SYN)/pdm_partition/synth.v $(R12_GOALS) \
  PNR_SETTINGS_pdm_partition=flow/release-1.2/pdm_partition.tcl PNR_SETTINGS_pdm_top=flow/release-1.2/pdm_top.tcl \
  REPORT_DIR=$(R12_DIR)/reports FLAT_DIR=$(R12_DIR)/flat

# The layout's make without its synthesis goals, for callers that ran them
r12_no_goals = PNR_SYNTH_GOAL_pdm_partition= PNR_SYNTH_GOAL_pdm_top= PNR_CELLS_GOAL=

.PHONY: layout-1.2 place-1.2 final-partition-1.2 final-1.2
layout-1.2:
	@$(r12_make) layout

place-1.2:
	@$(r12_make) place-partition

final-partition-1.2:
	@$(r12_make) final-partition gds-partition abstract-partition

final-1.2:
	@$(r13_make) final-partition final-top

# Final DEFs of the earlier releases, which building them at head must give
RELEASE_DEF_HASHES := \
  build/pnr/pdm_partition/final.def=52b47aea789d243fccd4292d29473e10922d1462adaac78548942b69790189ff \
  build/pnr/pdm_top/final.def=50b1ba5c87a74c53dabc19fe6566525d42576ab4b488745d6c75ee2c0f40ee57 \
  build/eco/pnr/pdm_partition/final.def=375d5c574f8f99a2d5e4d6f87b7bc3b5b429e65f18cfcdfc8679350f4022176b

.PHONY: release-hashes
release-hashes: layout eco-layout
	@failed=0; for entry in $(RELEASE_DEF_HASHES); do \
	  file=$${entry%%=*}; want=$${entry#*=}; have=$$(sha256sum < $$file | cut -d' ' -f1); \
	  if [ "$$have" = "$$want" ]; then echo "PASS $$file: $${have:0:16}"; \
	  else echo "FAIL $$file: $${have:0:16}, recorded $${want:0:16}"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]

# The targets of release 1.2 that the sign-off command does not measure:
# hold cells at half of release 1.0's count at each level, and an SLVT share
# not above release 1.0's (10,507 of 73,981 cells in the partition, 248 of
# 15,201 at the top)
R12_HOLD_MAX_pdm_partition := 833
R12_HOLD_MAX_pdm_top := 1514
R12_SLVT_MAX_pdm_partition := 14.20
R12_SLVT_MAX_pdm_top := 1.63

.PHONY: goals-1.2
goals-1.2:
	@mkdir -p $(R12_DIR)/reports
	@failed=0; \
	python3 scripts/stage_area.py --stage final=$(R12_PART)/final.def --at-most hold=$(R12_HOLD_MAX_pdm_partition) \
	  > $(R12_DIR)/reports/pdm_partition.hold.txt || failed=$$((failed + 1)); \
	python3 scripts/stage_area.py --stage final=$(R12_TOP)/final.def --lef $(R12_PART)/pdm_partition.lef \
	  --at-most hold=$(R12_HOLD_MAX_pdm_top) > $(R12_DIR)/reports/pdm_top.hold.txt || failed=$$((failed + 1)); \
	grep -hE '^(PASS|FAIL)' $(R12_DIR)/reports/pdm_partition.hold.txt $(R12_DIR)/reports/pdm_top.hold.txt; \
	$(foreach level,pdm_partition pdm_top,\
	  python3 scripts/cell_report.py $(R12_PNR)/$(level)/final.def --level $(level) --cells $(SYNTH_CELLS) \
	    $(CELLRPT_ARGS_$(level)) --slvt-max $(R12_SLVT_MAX_$(level)) --out $(R12_DIR)/reports/$(level).vt.rpt \
	    > /dev/null || failed=$$((failed + 1)); \
	  grep -E '^(  SLVT|result)' $(R12_DIR)/reports/$(level).vt.rpt | sed 's/^/$(level): /';) \
	[ $$failed -eq 0 ]

# Equivalence of both final netlists, scan flops in, against release 1.1's RTL
define r12_eq
	@mkdir -p $(R12_DIR)/eq/pdm_partition
	python3 tools/eqcheck/eq_job.py --level pdm_partition --netlist $(R12_PART)/final.v \
	  --sources $(ECO_SYN)/pdm_partition/sources.f --stages $(ECO_SYN)/pdm_partition/stages \
	  --out $(R12_DIR)/eq/pdm_partition --cells $(SYNTH_CELLS) \
	  --threads $(EQ_THREADS) --wall $(EQ_WALL_S) $(EQ_ARGS_pdm_partition)
	$(MAKE) --no-print-directory eq-top NETLIST=$(R12_TOP)/final.v EQ_DIR=$(R12_DIR)/eq
endef

.PHONY: eq-1.2
eq-1.2: eco-synth synth-top
	@$(r12_make) $(r12_no_goals) final-partition final-top
	$(r12_eq)

# Global-route estimates of release 1.2 against the sign-off extraction of
# its final layouts: the whole level, and the nets of the worst paths at
# global route (the tolerances are derived in the run record "Closing the
# routed stages on the sign-off extraction")
.PHONY: extraction-agreement-1.2
extraction-agreement-1.2:
	@mkdir -p $(R12_DIR)/reports
	@failed=0; $(foreach level,pdm_partition pdm_top,\
	  echo "agreement: $(level)"; \
	  python3 scripts/compare_parasitics.py --estimate $(R12_PNR)/$(level)/global_route.estimate_ss \
	    --reference build/signoff/$(level)_r12/parasitics/SS.spef --nets $(R12_PNR)/$(level)/global_route.sample_nets.txt \
	    > $(R12_DIR)/reports/$(level).agreement.txt 2>&1 || failed=$$((failed + 1)); \
	  grep -E '^compare: (result|FAIL)' $(R12_DIR)/reports/$(level).agreement.txt;) \
	$(call flat_verdict,extraction-agreement)

# The project's own checks on release 1.2
.PHONY: scan-sim-1.2 flat-timing-1.2 level-report-1.2 ir-sum-1.2
scan-sim-1.2: layout-1.2
	$(sim_env) SCAN_STAGE=final SCAN_TOP_NETLIST=$(R12_TOP)/final.v SCAN_PARTITION_NETLIST=$(R12_PART)/final.v \
	  SCAN_BUILD=$(R12_DIR)/xsim/scan bash tests/scan/run_scan.sh

flat-timing-1.2 level-report-1.2: %-1.2: layout-1.2
	@$(r12_make) $* FLAT_GOALS=

ir-sum-1.2:
	@$(r12_make) ir-sum IR_PARTITION_REPORT=build/signoff/pdm_partition_r12/report.json \
	  IR_TOP_REPORT=build/signoff/pdm_top_r12/report.json

# Sign-off of release 1.2: both levels' configurations, with their goals and
# frozen tables against release 1.1, then the project's own checks. Every
# part runs even when an earlier one fails, and the target fails at the end.
.PHONY: signoff-1.2
signoff-1.2:
	@$(signoff_run); \
	run release-hashes $(MAKE) --no-print-directory release-hashes; \
	run pdm_partition_r12 $(SIGNOFF) run signoff/pdm_partition_r12.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	run pdm_top_r12 $(SIGNOFF) run signoff/pdm_top_r12.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	for part in goals-1.2 extraction-agreement-1.2 scan-sim-1.2 xprop-sim-eco flat-timing-1.2 level-report-1.2 ir-sum-1.2 eq-1.2; do \
	  run $$part $(MAKE) --no-print-directory $$part; done; \
	if [ -n "$$failed" ]; then echo "signoff: release 1.2 failed:$$failed"; exit 1; fi; \
	echo "signoff: every part of release 1.2 passed"

# Release 1.3: the register port under a core_clk reset and the coupling's
# alignment between the polarizations, laid out anew at both levels
#
# The patches of eco/release-1.3 apply after release 1.1's to a copy of the
# frozen sources, and every bench case is generated again from the copy's
# reference model. Both levels are synthesized from the copy and laid out
# with the layout settings of release 1.2 (flow/release-1.2), in the same
# outlines and pins.
R13_DIR ?= build/r13
R13_SRC := $(R13_DIR)/src
R13_SYN := $(R13_DIR)/syn
R13_PNR := $(R13_DIR)/pnr
R13_PART := $(R13_PNR)/pdm_partition
R13_TOP := $(R13_PNR)/pdm_top
R13_PATCHES := $(sort $(wildcard eco/release-1.3/*.patch))

.PHONY: r13-src
r13-src:
	@rm -rf $(R13_SRC).new && mkdir -p $(R13_SRC).new
	@cp -r $(ECO_COPIED) $(R13_SRC).new/
	@set -e; for patch in $(ECO_PATCHES) $(R13_PATCHES); do \
	  patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(R13_SRC).new < $$patch \
	    || { echo "r13: $$patch does not apply"; exit 1; }; \
	done
	@sed -i -E -e 's#"(rtl|tb|tests|model)/#"$(R13_SRC)/\1/#g' \
	  -e 's#"(\+test=[^"]*)"#"\1 +cases=$(R13_SRC)/tests/cases"#' $(R13_SRC).new/designs/*.json
	@echo "r13: generating the bench cases from the reference model"
	@cd $(R13_SRC).new && $(PYTHON) tests/cases/gen_cases.py > cases.log 2>&1 \
	  || { tail -5 $(R13_SRC).new/cases.log; echo "r13: case generation failed"; exit 1; }
	@mkdir -p $(R13_SRC) && rsync -rc --delete --exclude build $(R13_SRC).new/ $(R13_SRC)/ && rm -rf $(R13_SRC).new
	@echo "r13: $(words $(ECO_PATCHES) $(R13_PATCHES)) patches applied to $(R13_SRC)"

# Synthesis of both levels from the copy
.PHONY: r13-synth-partition r13-synth-top r13-synth
R13_SYNTH = SYNTH_DIR=$(R13_SYN) \
  SYNTH_RTL="$(R13_SRC)/rtl/pdm_pkg.sv $$(ls $(R13_SRC)/rtl/*.sv | grep -v /pdm_pkg.sv | tr '\n' ' ')"

r13-synth-partition r13-synth-top: r13-synth-%: r13-src cells
	@$(MAKE) --no-print-directory synth-$* $(R13_SYNTH)

r13-synth: r13-synth-partition r13-synth-top

# The source checks of the copy
.PHONY: r13-unit r13-model-test r13-bench r13-xprop-sim
r13-unit: r13-src
	cd $(R13_SRC) && bash tests/unit/run_tracker.sh && bash tests/unit/run_lane.sh && bash tests/unit/run_smoke.sh

r13-model-test: r13-src
	cd $(R13_SRC) && $(PYTHON) tests/test_model.py

r13-bench: r13-src
	cd $(R13_SRC) && BENCH_BUILD=build/tb bash tests/run_bench.sh

r13-xprop-sim: r13-src
	$(sim_env) XPROP_RTL=$(R13_SRC)/rtl XPROP_BUILD=$(R13_DIR)/xsim/xprop bash tests/xprop/run_xprop.sh

# The layout's make for release 1.3
R13_GOALS ?= PNR_SYNTH_GOAL_pdm_partition=r13-synth-partition PNR_SYNTH_GOAL_pdm_top=r13-synth-top
r13_make = $(R12_CHANNEL_HOLD) $(MAKE) --no-print-directory PNR_DIR=$(R13_PNR) \
  PNR_NETLIST_pdm_partition=$(R13_SYN)/pdm_partition/synth.v PNR_NETLIST_pdm_top=$(R13_SYN)/pdm_top/synth.v \
  $(R13_GOALS) PNR_SETTINGS_pdm_partition=flow/release-1.2/pdm_partition.tcl \
  PNR_SETTINGS_pdm_top=flow/release-1.2/pdm_top.tcl REPORT_DIR=$(R13_DIR)/reports FLAT_DIR=$(R13_DIR)/flat

.PHONY: layout-1.3 place-1.3 final-1.3
layout-1.3:
	@$(r13_make) layout

place-1.3:
	@$(r13_make) place-partition

final-1.3:
	@$(r13_make) final-partition final-top

# Equivalence of both final netlists, scan flops in, against release 1.3's RTL
define r13_eq
	@mkdir -p $(R13_DIR)/eq/pdm_partition
	python3 tools/eqcheck/eq_job.py --level pdm_partition --netlist $(R13_PART)/final.v \
	  --sources $(R13_SYN)/pdm_partition/sources.f --stages $(R13_SYN)/pdm_partition/stages \
	  --out $(R13_DIR)/eq/pdm_partition --cells $(SYNTH_CELLS) \
	  --threads $(EQ_THREADS) --wall $(EQ_WALL_S) $(EQ_ARGS_pdm_partition)
	$(MAKE) --no-print-directory eq-top NETLIST=$(R13_TOP)/final.v EQ_DIR=$(R13_DIR)/eq $(R13_SYNTH)
endef

.PHONY: eq-1.3
eq-1.3: r13-synth
	@$(r13_make) $(r12_no_goals) final-partition final-top
	$(r13_eq)

# Global-route estimates of release 1.3 against the sign-off extraction
.PHONY: extraction-agreement-1.3
extraction-agreement-1.3:
	@mkdir -p $(R13_DIR)/reports
	@failed=0; $(foreach level,pdm_partition pdm_top,\
	  echo "agreement: $(level)"; \
	  python3 scripts/compare_parasitics.py --estimate $(R13_PNR)/$(level)/global_route.estimate_ss \
	    --reference build/signoff/$(level)_r13/parasitics/SS.spef --nets $(R13_PNR)/$(level)/global_route.sample_nets.txt \
	    > $(R13_DIR)/reports/$(level).agreement.txt 2>&1 || failed=$$((failed + 1)); \
	  grep -E '^compare: (result|FAIL)' $(R13_DIR)/reports/$(level).agreement.txt;) \
	$(call flat_verdict,extraction-agreement)

# The project's own checks on release 1.3
.PHONY: scan-sim-1.3 flat-timing-1.3 level-report-1.3 ir-sum-1.3
scan-sim-1.3: layout-1.3
	$(sim_env) SCAN_STAGE=final SCAN_TOP_NETLIST=$(R13_TOP)/final.v SCAN_PARTITION_NETLIST=$(R13_PART)/final.v \
	  SCAN_BUILD=$(R13_DIR)/xsim/scan bash tests/scan/run_scan.sh

flat-timing-1.3 level-report-1.3: %-1.3: layout-1.3
	@$(r13_make) $* FLAT_GOALS=

ir-sum-1.3:
	@$(r13_make) ir-sum IR_PARTITION_REPORT=build/signoff/pdm_partition_r13/report.json \
	  IR_TOP_REPORT=build/signoff/pdm_top_r13/report.json

# Sign-off of release 1.3: both levels' configurations, with their frozen
# tables against release 1.2, then the project's own checks. Every part runs
# even when an earlier one fails, and the target fails at the end.
.PHONY: signoff-1.3
signoff-1.3:
	@$(signoff_run); \
	run pdm_partition_r13 $(SIGNOFF) run signoff/pdm_partition_r13.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	run pdm_top_r13 $(SIGNOFF) run signoff/pdm_top_r13.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	for part in extraction-agreement-1.3 scan-sim-1.3 r13-xprop-sim flat-timing-1.3 level-report-1.3 ir-sum-1.3 eq-1.3; do \
	  run $$part $(MAKE) --no-print-directory $$part; done; \
	if [ -n "$$failed" ]; then echo "signoff: release 1.3 failed:$$failed"; exit 1; fi; \
	echo "signoff: every part of release 1.3 passed"

# Everything that a landing must pass
#
# make ci builds the present release, 1.3, at full size through detailed
# routing at both levels, with its early checks and the equivalence of both
# final netlists, and runs the source checks of release 1.3's configurations
# and of the frozen sources that its patches start from. The parts run side
# by side in one make -j, at thread counts that keep their sum near the
# machine's 15 cores. The mutants set the wall time, so they start first.
# Earlier releases are built by their own targets, and make signoff builds
# release 1.2's layout for the frozen tables of release 1.3.
#
# Synthesis and layout keep the thread counts of make signoff, because the
# layout tool's results follow its thread count, and CI must build the
# layout whose figures runs/signoff.csv records.
CI_JOBS ?= 12
CI_SYNTH_THREADS ?= $(SYNTH_THREADS)
CI_PNR_THREADS ?= $(PNR_THREADS)
CI_SIM_THREADS ?= 2
CI_EQ_THREADS ?= 2
CI_FUNCTION_CORES ?= 2
CI_MUTANTS_CORES ?= 2
CI_EARLY_CORES ?= 2

# Run one sign-off group of one configuration, its part's name on every line:
# $(call ci_signoff,CONFIGURATION,PART,ARGUMENTS,CORES)
define ci_signoff
	@echo "ci: $(2) of pdm_$(1) started"
	@start=$$(date +%s); set -o pipefail; \
	  $(SIGNOFF) run signoff/pdm_$(1).toml $(3) -j $(4) --out build/signoff/pdm_$(1).$(2) 2>&1 \
	    | sed -u 's/^/$(2) pdm_$(1): /'; \
	  status=$$?; \
	  echo "ci: $(2) of pdm_$(1) ended after $$(( $$(date +%s) - start )) s, exit status $$status"; \
	  exit $$status
endef

# Source checks of every configuration, and the mutants of the frozen RTL
CI_CONFIGURATIONS = partition top partition_r13 top_r13
CI_FUNCTION = $(addprefix ci-function-,$(CI_CONFIGURATIONS))
CI_MUTANTS = ci-mutants-partition ci-mutants-top

$(CI_FUNCTION): ci-function-%: r13-src
	$(call ci_signoff,$*,function,--only $(SIGNOFF_FUNCTION),$(CI_FUNCTION_CORES))

$(CI_MUTANTS): ci-mutants-%:
	$(call ci_signoff,$*,mutants,--only mutants,$(CI_MUTANTS_CORES))

# Release 1.3's layout to GDS, its placed levels' early checks and the
# equivalence of its final netlists. Synthesis runs once, ahead of the
# layout's own make, which then leaves it alone.
CI_R13 = $(r13_make) $(r12_no_goals)

ci-synth: cells r13-synth

ci-place-1.3: ci-synth
	@$(CI_R13) place-partition

ci-layout-1.3: ci-place-1.3
	@$(CI_R13) layout

ci-early-partition_r13: ci-place-1.3
ci-early-top_r13: ci-layout-1.3
CI_EARLY = ci-early-partition_r13 ci-early-top_r13
$(CI_EARLY): ci-early-%:
	$(call ci_signoff,$*,early,--early $(R13_PNR)/pdm_$(subst _r13,,$*)/place.def,$(CI_EARLY_CORES))

ci-eq-1.3: ci-layout-1.3
	$(r13_eq)

CI_PARTS = $(CI_MUTANTS) $(CI_FUNCTION) signoff-lock unit model-test xprop-sim \
  r13-unit r13-model-test r13-xprop-sim handoff-self-test stage-area-self-test script-self-test \
  ci-layout-1.3 $(CI_EARLY) ci-eq-1.3

.PHONY: ci ci-parts ci-synth ci-place-1.3 ci-layout-1.3 ci-eq-1.3 $(CI_FUNCTION) $(CI_MUTANTS) $(CI_EARLY)
ci:
	$(MAKE) -j $(CI_JOBS) --keep-going ci-parts SYNTH_THREADS=$(CI_SYNTH_THREADS) \
	  PNR_THREADS=$(CI_PNR_THREADS) SIM_THREADS=$(CI_SIM_THREADS) EQ_THREADS=$(CI_EQ_THREADS)

ci-parts: $(CI_PARTS)
