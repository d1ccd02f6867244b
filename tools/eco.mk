# Release 1.1 ECO: synthesis of the patched RTL, the partition's layout ECO
# on release 1.0's routed database, and both levels' GDS and views

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYN := $(ECO_DIR)/syn
ECO_PNR := $(ECO_DIR)/pnr
ECO_PART := $(ECO_PNR)/pdm_partition
ECO_TOP := $(ECO_PNR)/pdm_top
ECO_REGISTERS ?= eco/pdm_partition.registers

# Synthesis of the patched RTL, in its own folder, by the release's script and options
.PHONY: eco-synth
eco-synth: eco-src cells
	@$(MAKE) --no-print-directory synth-partition SYNTH_DIR=$(ECO_SYN) \
	  SYNTH_RTL="$(ECO_SRC)/rtl/pdm_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v /pdm_pkg.sv | tr '\n' ' ')"

# Stage inputs by content, as for the release's stages
ECO_IN_pdm_partition/eco = $(PNR_PART)/final.digest $(ECO_SYN)/pdm_partition/synth.v $(ECO_REGISTERS) \
  scripts/eco_cones.py eco/pdm_partition.tcl $(PNR_LIBRARY) flow/pdm_partition/setup.tcl
ECO_IN_pdm_partition/final = $(ECO_PART)/eco.digest flow/pdm_partition/final.tcl
ECO_IN_pdm_partition/gds = $(ECO_PART)/final.digest scripts/merge_gds.py $(PNR_GDS_CELLS)
ECO_IN_pdm_partition/abstract = $(ECO_PART)/final.digest flow/pdm_partition/abstract.tcl
ECO_IN_pdm_top/gds = $(PNR_TOP)/final.digest $(ECO_PART)/gds.digest $(ECO_PART)/abstract.digest \
  scripts/merge_gds.py $(PNR_GDS_CELLS)

$(ECO_PNR)/%.digest: pnr-force
	@mkdir -p $(@D)
	@sha256sum $(ECO_IN_$*) > $@.files
	@sha256sum < $@.files > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $* changed"; fi

$(ECO_PART)/eco.digest: | $(PNR_PART)/final.odb eco-synth
$(ECO_PART)/final.digest: | $(ECO_PART)/eco.odb
$(ECO_PART)/gds.digest: | $(ECO_PART)/final.odb
$(ECO_PART)/abstract.digest: | $(ECO_PART)/final.odb
$(ECO_TOP)/gds.digest: | $(PNR_TOP)/final.odb $(ECO_PART)/final.gds $(ECO_PART)/pdm_partition.lef

eco_env = FLOW_HOME=$(FLOW_HOME) PNR_BLOCK=pdm_partition PNR_OUT=$(ECO_PART) PNR_SDC=$(PNR_SDC_pdm_partition) \
  PNR_SHIFT_SDC=$(PNR_SHIFT_SDC_pdm_partition) PNR_CELLS=$(PNR_CELLS)

# Copy the changed registers' cones from the patched netlist, then apply
# them to release 1.0's final database
$(ECO_PART)/eco.odb: $(ECO_PART)/eco.digest
	@echo "eco: pdm_partition cones of $$(grep -cv '^#' $(ECO_REGISTERS)) registers"
	@rm -f $@
	python3 scripts/eco_cones.py --netlist $(ECO_SYN)/pdm_partition/synth.v --start $(PNR_PART)/final.v \
	  --lef $(filter %.lef,$(PNR_LEF_CELLS)) --register $$(grep -v '^#' $(ECO_REGISTERS)) --out $(ECO_PART)/patch.tcl
	@echo "layout: pdm_partition ECO on release 1.0's final database"
	@start=$$(date +%s); $(eco_env) ECO_START_ODB=$(PNR_PART)/final.odb ECO_PATCH=$(ECO_PART)/patch.tcl \
	  laypnr -exit -no_splash -threads $(PNR_THREADS) -log $(ECO_PART)/eco.log eco/pdm_partition.tcl > /dev/null \
	  || { tail -20 $(ECO_PART)/eco.log; exit 1; }; \
	  grep -E '^(eco:|flow: eco)' $(ECO_PART)/eco.log | grep -v '^eco: removed'; \
	  echo "layout: pdm_partition ECO took $$(( $$(date +%s) - start )) s"

$(ECO_PART)/final.odb: $(ECO_PART)/final.digest
	@echo "layout: pdm_partition final of the ECO"
	@rm -f $@
	@start=$$(date +%s); $(eco_env) laypnr -exit -no_splash -threads $(PNR_THREADS) -log $(ECO_PART)/final.log \
	  flow/pdm_partition/final.tcl > /dev/null || { tail -20 $(ECO_PART)/final.log; exit 1; }; \
	  grep -E '^flow: final ' $(ECO_PART)/final.log; \
	  echo "layout: pdm_partition final of the ECO took $$(( $$(date +%s) - start )) s"

$(ECO_PART)/final.gds: $(ECO_PART)/gds.digest
	@echo "layout: pdm_partition GDS of the ECO"; rm -f $@
	@python3 scripts/merge_gds.py --def $(ECO_PART)/final.def --tech $(PNR_PLATFORM)/KLayout/asap7.lyt \
	  --tech-lef $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef --lef $(PNR_LEF_CELLS) \
	  --gds $(PNR_GDS_CELLS) --allow-empty '$(PNR_GDS_BLACK_BOXES)' --out $@ \
	  > $(ECO_PART)/gds.log 2>&1 || { tail $(ECO_PART)/gds.log; exit 1; }

# One session for each corner, as for the release's views
$(ECO_PART)/pdm_partition.lef: $(ECO_PART)/abstract.digest
	@echo "layout: pdm_partition abstract of the ECO"
	@rm -f $@
	@set -e; for corner in $(PNR_CORNERS); do \
	  $(eco_env) PNR_ABSTRACT_STAGE=final PNR_CORNER=$$corner \
	    laypnr -exit -no_splash -threads $(PNR_THREADS) -log $(ECO_PART)/abstract_$$corner.log \
	    flow/pdm_partition/abstract.tcl > /dev/null; \
	done

# The top keeps release 1.0's layout, a copy of its DEF, and takes the new
# partition's GDS
$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.digest
	@echo "layout: pdm_top GDS with the ECO's partition"; rm -f $@
	@cp $(PNR_TOP)/final.def $(ECO_TOP)/final.def
	@python3 scripts/merge_gds.py --def $(ECO_TOP)/final.def --tech $(PNR_PLATFORM)/KLayout/asap7.lyt \
	  --tech-lef $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef --lef $(PNR_LEF_CELLS) $(ECO_PART)/pdm_partition.lef \
	  --gds $(PNR_GDS_CELLS) $(ECO_PART)/final.gds --allow-empty '$(PNR_GDS_BLACK_BOXES)' --out $@ \
	  > $(ECO_TOP)/gds.log 2>&1 || { tail $(ECO_TOP)/gds.log; exit 1; }

.PHONY: eco-partition eco-layout
eco-partition: $(ECO_PART)/final.gds $(ECO_PART)/pdm_partition.lef
eco-layout: eco-partition $(ECO_TOP)/final.gds

# Equivalence of the ECO's final netlist against the patched RTL
.PHONY: eco-eq
eco-eq: eco-partition
	@mkdir -p $(ECO_DIR)/eq/pdm_partition
	python3 tools/eqcheck/eq_job.py --level pdm_partition --netlist $(ECO_PART)/final.v \
	  --sources $(ECO_SYN)/pdm_partition/sources.f --stages $(ECO_SYN)/pdm_partition/stages \
	  --out $(ECO_DIR)/eq/pdm_partition --cells $(SYNTH_CELLS) \
	  --threads $(EQ_THREADS) --wall $(EQ_WALL_S) $(EQ_ARGS_pdm_partition)
