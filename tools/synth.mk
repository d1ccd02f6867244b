# Synthesis, cell report and equivalence

SYNTH_THREADS ?= 8
SYNTH_VT ?= LVT RVT SLVT
SYNTH_EFFORT ?= medium
SYNTH_CLOCK_GATING ?= 0
EQ_THREADS ?= 8
EQ_WALL_S ?= 3600
STUB_DIR ?= build/top/stubs

SYNTH_CELLS := build/cells
SYNTH_DIR := build/syn
EQ_DIR := build/eq

# RTL sources: the package first, then every other file of rtl/, then a stand-in for each
# unit that rtl/ does not declare yet
SYNTH_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
SYNTH_RTL := $(SYNTH_PACKAGES) $(filter-out $(SYNTH_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SYNTH_STUBS := $(foreach stub,$(sort $(wildcard $(STUB_DIR)/*.sv)),\
  $(if $(shell grep -lE '^\s*module\s+$(basename $(notdir $(stub)))\b' $(SYNTH_RTL) 2>/dev/null),,$(stub)))
SYNTH_SOURCES := $(SYNTH_RTL) $(SYNTH_STUBS)

SYNTH_LEVEL_partition := pdm_partition
SYNTH_LEVEL_top := pdm_top
SYNTH_ARGS_pdm_partition :=
SYNTH_ARGS_pdm_top := blackbox=pdm_partition
EQ_ARGS_pdm_partition := --clock core_clk --macro fakeram7_128x64
EQ_ARGS_pdm_top := --clock core_clk --clock reg_clk --blackbox pdm_partition --tie-box-input scan_in
CELLRPT_ARGS_pdm_partition :=
CELLRPT_ARGS_pdm_top := --block pdm_partition

.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha256 $(SYNTH_DIR)/%/synth.v

.PHONY: cells synth-partition synth-top cellrpt-partition cellrpt-top eq-partition eq-top synth-force

# replace a stamp only when its content changes, so that make sees content, not dates
define synth_update_stamp
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

# approved cell list
cells: $(SYNTH_CELLS)/approved.txt
	@echo "cells: $$(wc -l < $(SYNTH_CELLS)/approved.txt) approved, $$(wc -l < $(SYNTH_CELLS)/dont_use.txt) barred, $$(wc -l < $(SYNTH_CELLS)/tree_cells.txt) clock tree cells"

$(SYNTH_CELLS)/inputs.sha256: synth-force
	@mkdir -p $(@D)
	@{ sha256sum scripts/approved_cells.py; find /opt/orfs/flow/platforms/asap7/lib/NLDM /opt/orfs/flow/platforms/asap7/gds \
	    /opt/orfs/flow/platforms/asap7/lef -type f -printf '%p %s\n' | sort; } > $@.new
	@$(synth_update_stamp)

$(SYNTH_CELLS)/approved.txt: $(SYNTH_CELLS)/inputs.sha256
	python3 scripts/approved_cells.py --out $(SYNTH_CELLS) --jobs $(SYNTH_THREADS)

# Snapshot the sources, so that synthesis and the reference of the equivalence check read the
# same text while the RTL moves on.
$(SYNTH_DIR)/%/inputs.sha256: $(SYNTH_CELLS)/approved.txt synth-force
	@mkdir -p $(@D)
	@rm -rf $(@D)/rtl.new && mkdir -p $(@D)/rtl.new
	@cp $(SYNTH_SOURCES) $(@D)/rtl.new/
	@{ cd $(@D)/rtl.new && sha256sum $(notdir $(SYNTH_SOURCES)); } > $@.new
	@sha256sum tools/synth.tcl constraints/$*_func.sdc $(SYNTH_CELLS)/dont_use.txt >> $@.new
	@echo "options: vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) clock_gating=$(SYNTH_CLOCK_GATING) $(SYNTH_ARGS_$*)" >> $@.new
	@gatesyn --version >> $@.new
	@if cmp -s $@.new $@; then rm -rf $@.new $(@D)/rtl.new; else \
	  rm -rf $(@D)/rtl && mv $(@D)/rtl.new $(@D)/rtl && \
	  printf '%s\n' $(addprefix $(@D)/rtl/,$(notdir $(SYNTH_SOURCES))) > $(@D)/sources.f && \
	  mv -f $@.new $@ && echo "stamp: $* inputs changed"; fi

$(SYNTH_DIR)/%/synth.v: $(SYNTH_DIR)/%/inputs.sha256
	@echo "synth: $* from $(words $(SYNTH_SOURCES)) files, stand-ins: $(or $(notdir $(SYNTH_STUBS)),none)"
	@rm -f $@ $(@D)/synth.rc
	@{ gatesyn tools/synth.tcl level=$* out=$(@D) sources=$(@D)/sources.f cells=$(SYNTH_CELLS) \
	    threads=$(SYNTH_THREADS) "vt=$(SYNTH_VT)" effort=$(SYNTH_EFFORT) \
	    clock_gating=$(SYNTH_CLOCK_GATING) $(SYNTH_ARGS_$*) 2>&1; echo $$? > $(@D)/synth.rc; } \
	  | tee $(@D)/synth.log | grep -E '^(synth:|ERROR|Error|Warning: \[(SV|SDC|FLOW))|FLOW-04[0-2]' || true
	@test "$$(cat $(@D)/synth.rc)" = 0 || { echo "synth: $* FAILED, see $(@D)/synth.log"; exit 1; }
	@test -s $@ || { echo "synth: $* wrote no netlist"; exit 1; }
	@python3 scripts/cell_report.py $@ --level $* --cells $(SYNTH_CELLS) $(CELLRPT_ARGS_$*) > /dev/null || true
	@$(call synth_print_figures,$*)

# figures of one synthesis
define synth_print_figures
	echo "figures for $(1):"; \
	grep -E '^(cells|registers|area|worst slack) ' $(SYNTH_DIR)/$(1)/results.rpt | sed 's/^/  /'; \
	grep -E '^(standard cell|  flip-flops|  buffers only|  logic cells|  SLVT)' $(SYNTH_DIR)/$(1)/cells.rpt | sed 's/^ */  /' || true; \
	grep -E '^(result|  off-list)' $(SYNTH_DIR)/$(1)/cells.rpt | sed 's/^/  cell report /' || true; \
	grep -o 'FLOW-040\] .*' $(SYNTH_DIR)/$(1)/synth.log | sed 's/^/  /' || true
endef

synth-partition eq-partition: $(SYNTH_DIR)/pdm_partition/synth.v
synth-top eq-top: $(SYNTH_DIR)/pdm_top/synth.v
cellrpt-partition: $(if $(NETLIST),,$(SYNTH_DIR)/pdm_partition/synth.v)
cellrpt-top: $(if $(NETLIST),,$(SYNTH_DIR)/pdm_top/synth.v)

# cell list and Vt report of a netlist or DEF (NETLIST=..., CELLRPT_OUT=...)
cellrpt-partition cellrpt-top: cellrpt-%: $(SYNTH_CELLS)/approved.txt
	python3 scripts/cell_report.py $(or $(NETLIST),$(SYNTH_DIR)/$(SYNTH_LEVEL_$*)/synth.v) --level $(SYNTH_LEVEL_$*) \
	  --cells $(SYNTH_CELLS) $(CELLRPT_ARGS_$(SYNTH_LEVEL_$*)) \
	  --out $(or $(CELLRPT_OUT),$(if $(NETLIST),$(SYNTH_DIR)/$(SYNTH_LEVEL_$*)/cells_$(basename $(notdir $(NETLIST))).rpt,$(SYNTH_DIR)/$(SYNTH_LEVEL_$*)/cells.rpt))

# equivalence of a netlist (NETLIST=..., the synthesized one by default) against the snapshot RTL
eq-partition eq-top: eq-%: $(SYNTH_CELLS)/approved.txt
	@mkdir -p $(EQ_DIR)/$(SYNTH_LEVEL_$*)
	python3 tools/eqcheck/eq_job.py --level $(SYNTH_LEVEL_$*) \
	  --netlist $(or $(NETLIST),$(SYNTH_DIR)/$(SYNTH_LEVEL_$*)/synth.v) \
	  --sources $(SYNTH_DIR)/$(SYNTH_LEVEL_$*)/sources.f --stages $(SYNTH_DIR)/$(SYNTH_LEVEL_$*)/stages \
	  --out $(EQ_DIR)/$(SYNTH_LEVEL_$*) --cells $(SYNTH_CELLS) \
	  --threads $(EQ_THREADS) --wall $(EQ_WALL_S) $(EQ_ARGS_$(SYNTH_LEVEL_$*))

synth-force:
