# Layout stages

FLOW_HOME ?= /opt/orfs/flow
PNR_DIR ?= build/pnr
PNR_THREADS ?= 8
PNR_CELLS ?= build/cells
PNR_ABSTRACT_STAGE ?= final
PNR_PICTURE_STAGE ?= final
PNR_CORNERS ?= ss ff tt

PNR_NETLIST_pdm_partition ?= build/syn/pdm_partition/synth.v
PNR_NETLIST_pdm_top ?= build/syn/pdm_top/synth.v
PNR_SDC_pdm_partition ?= constraints/pdm_partition_func.sdc
PNR_SDC_pdm_top ?= constraints/pdm_top_func.sdc

# Goals that write the netlists and the cell lists; empty to take the files as they are
PNR_SYNTH_GOAL_pdm_partition ?= synth-partition
PNR_SYNTH_GOAL_pdm_top ?= synth-top
PNR_CELLS_GOAL ?= cells

PNR_PART := $(PNR_DIR)/pdm_partition
PNR_TOP := $(PNR_DIR)/pdm_top
PNR_LIBRARY := $(sort $(wildcard flow/lib/*.tcl)) rtl/pdm_pkg.sv tools/pnr_hooks.tcl \
  tools/pnr_hooks_extraction.tcl scripts/extract_corners.tcl

# A release's own settings, read after each level's setup.tcl; empty for
# releases 1.0 and 1.1
PNR_SETTINGS_pdm_partition ?=
PNR_SETTINGS_pdm_top ?=

# Hooks that hold the layout tool's own commands, read by every session
export PNR_HOOKS := $(abspath tools/pnr_hooks.tcl)
export PNR_EXTRACTION_HOOKS := $(abspath tools/pnr_hooks_extraction.tcl)

# Inputs of each stage, by content. A stage's digest stands for all that
# comes before it, so one edit redoes that stage and the ones after.
PNR_IN_pdm_partition/floorplan = $(PNR_NETLIST_pdm_partition) $(PNR_SDC_pdm_partition) \
  $(PNR_CELLS)/dont_use.txt $(PNR_LIBRARY) \
  flow/pdm_partition/setup.tcl flow/pdm_partition/floorplan.tcl flow/pdm_partition/pdn.tcl \
  $(PNR_SETTINGS_pdm_partition)
PNR_IN_pdm_partition/place = $(PNR_PART)/floorplan.digest flow/pdm_partition/place.tcl
PNR_IN_pdm_partition/abstract = $(PNR_PART)/$(PNR_ABSTRACT_STAGE).digest flow/pdm_partition/abstract.tcl
PNR_IN_pdm_top/floorplan = $(PNR_NETLIST_pdm_top) $(PNR_SDC_pdm_top) \
  $(PNR_CELLS)/dont_use.txt $(PNR_LIBRARY) $(PNR_PART)/abstract.digest \
  flow/pdm_top/setup.tcl flow/pdm_top/floorplan.tcl flow/pdm_top/pdn.tcl \
  $(PNR_SETTINGS_pdm_top)
PNR_IN_pdm_top/place = $(PNR_TOP)/floorplan.digest flow/pdm_top/place.tcl

.PHONY: pnr-force
pnr-force:

# The digest file is rewritten only when the digest changes, so its time
# tells make whether the stage is out of date.
$(PNR_DIR)/%.digest: pnr-force
	@mkdir -p $(@D)
	@sha256sum $(PNR_IN_$*) > $@.files
	@sha256sum < $@.files > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $* changed"; fi

$(PNR_PART)/floorplan.digest: | $(PNR_SYNTH_GOAL_pdm_partition) $(PNR_CELLS_GOAL)
$(PNR_TOP)/floorplan.digest: | $(PNR_SYNTH_GOAL_pdm_top) $(PNR_CELLS_GOAL)
$(PNR_PART)/place.digest: | $(PNR_PART)/floorplan.odb
$(PNR_PART)/abstract.digest: | $(PNR_PART)/$(PNR_ABSTRACT_STAGE).odb
$(PNR_TOP)/floorplan.digest: | $(PNR_PART)/pdm_partition.lef
$(PNR_TOP)/place.digest: | $(PNR_TOP)/floorplan.odb

pnr_env_pdm_partition = FLOW_HOME=$(FLOW_HOME) PNR_BLOCK=pdm_partition PNR_OUT=$(PNR_PART) \
  PNR_NETLIST=$(PNR_NETLIST_pdm_partition) PNR_SDC=$(PNR_SDC_pdm_partition) PNR_CELLS=$(PNR_CELLS) \
  PNR_SETTINGS=$(PNR_SETTINGS_pdm_partition)
pnr_env_pdm_top = FLOW_HOME=$(FLOW_HOME) PNR_BLOCK=pdm_top PNR_OUT=$(PNR_TOP) \
  PNR_NETLIST=$(PNR_NETLIST_pdm_top) PNR_SDC=$(PNR_SDC_pdm_top) PNR_CELLS=$(PNR_CELLS) \
  PNR_PARTITION_LEF=$(PNR_PART)/pdm_partition.lef PNR_PARTITION_LIB=$(PNR_PART)/pdm_partition_CORNER.lib \
  PNR_SETTINGS=$(PNR_SETTINGS_pdm_top)

# Run one stage script of one level: $(call pnr_stage,LEVEL,STAGE)
define pnr_stage
	@echo "layout: $(1) $(2)"
	@rm -f $(PNR_DIR)/$(1)/$(2).odb
	$(pnr_env_$(1)) laypnr -exit -no_splash -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/$(1)/$(2).log flow/$(1)/$(2).tcl
endef

$(PNR_PART)/floorplan.odb: $(PNR_PART)/floorplan.digest
	$(call pnr_stage,pdm_partition,floorplan)

$(PNR_PART)/place.odb: $(PNR_PART)/place.digest
	$(call pnr_stage,pdm_partition,place)

# One session for each corner, since a model written with several corners
# loaded takes the slow corner's clock-to-output for all of them
$(PNR_PART)/pdm_partition.lef: $(PNR_PART)/abstract.digest
	@echo "layout: pdm_partition abstract from $(PNR_ABSTRACT_STAGE)"
	@rm -f $@
	@set -e; for corner in $(PNR_CORNERS); do \
	  $(pnr_env_pdm_partition) PNR_ABSTRACT_STAGE=$(PNR_ABSTRACT_STAGE) PNR_CORNER=$$corner \
	    laypnr -exit -no_splash -threads $(PNR_THREADS) -log $(PNR_PART)/abstract_$$corner.log \
	    flow/pdm_partition/abstract.tcl; \
	done

$(PNR_TOP)/floorplan.odb: $(PNR_TOP)/floorplan.digest
	$(call pnr_stage,pdm_top,floorplan)

# The top's own abstract and timing views for the chip, one session a corner
PNR_IN_pdm_top/abstract = $(PNR_TOP)/final.digest flow/pdm_top/abstract.tcl
$(PNR_TOP)/abstract.digest: | $(PNR_TOP)/final.odb
$(PNR_TOP)/pdm_top.lef: $(PNR_TOP)/abstract.digest
	@echo "layout: pdm_top abstract from final"
	@rm -f $@
	@set -e; for corner in $(PNR_CORNERS); do \
	  $(pnr_env_pdm_top) PNR_CORNER=$$corner \
	    laypnr -exit -no_splash -threads $(PNR_THREADS) -log $(PNR_TOP)/abstract_$$corner.log \
	    flow/pdm_top/abstract.tcl; \
	done

$(PNR_TOP)/place.odb: $(PNR_TOP)/place.digest
	$(call pnr_stage,pdm_top,place)

.PHONY: floorplan-partition place-partition abstract-partition floorplan-top place-top abstract-top
floorplan-partition: $(PNR_PART)/floorplan.odb
place-partition: $(PNR_PART)/place.odb
abstract-partition: $(PNR_PART)/pdm_partition.lef
floorplan-top: $(PNR_TOP)/floorplan.odb
place-top: $(PNR_TOP)/place.odb
abstract-top: $(PNR_TOP)/pdm_top.lef

# Floorplan and scan targets of both placed levels
.PHONY: check-floorplan
check-floorplan: place-partition place-top
	python3 scripts/check_floorplan.py --level pdm_partition --def $(PNR_PART)/place.def \
	  --settings flow/pdm_partition/setup.tcl
	python3 scripts/check_floorplan.py --level pdm_top --def $(PNR_TOP)/place.def \
	  --settings flow/pdm_top/setup.tcl --lef $(PNR_PART)/pdm_partition.lef

# Pictures of both levels at the picture stage
PNR_PICTURE = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash

$(PNR_PART)/$(PNR_PICTURE_STAGE).png: $(PNR_PART)/$(PNR_PICTURE_STAGE).odb
	PNR_DEF=$(PNR_PART)/$(PNR_PICTURE_STAGE).def PNR_PICTURE=$@ PNR_PICTURE_RESOLUTION=0.1 \
	  $(PNR_PICTURE) -log $(PNR_PART)/picture.log flow/lib/picture.tcl

$(PNR_TOP)/$(PNR_PICTURE_STAGE).png: $(PNR_TOP)/$(PNR_PICTURE_STAGE).odb
	PNR_DEF=$(PNR_TOP)/$(PNR_PICTURE_STAGE).def PNR_PICTURE=$@ PNR_PICTURE_RESOLUTION=0.25 \
	  PNR_PARTITION_LEF=$(PNR_PART)/pdm_partition.lef \
	  $(PNR_PICTURE) -log $(PNR_TOP)/picture.log flow/lib/picture.tcl

.PHONY: picture-partition picture-top pictures pnr
picture-partition: $(PNR_PART)/$(PNR_PICTURE_STAGE).png
picture-top: $(PNR_TOP)/$(PNR_PICTURE_STAGE).png
pictures: picture-partition picture-top
pnr: place-partition abstract-partition place-top pictures

# Clock tree, routing, ECO and final stages of both levels, and their GDS

PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_GDS_CELLS ?= $(addprefix $(PNR_PLATFORM)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
PNR_LEF_CELLS ?= $(addprefix $(PNR_PLATFORM)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef)
PNR_GDS_BLACK_BOXES ?= fakeram7_128x64
PNR_SHIFT_SDC_pdm_partition ?= constraints/pdm_partition_shift.sdc
PNR_SHIFT_SDC_pdm_top ?= constraints/pdm_top_shift.sdc

PNR_IN_pdm_partition/clock = $(PNR_PART)/place.digest $(PNR_SHIFT_SDC_pdm_partition) $(PNR_CELLS)/tree_cells.txt \
  flow/pdm_partition/clock.tcl
PNR_IN_pdm_partition/route = $(PNR_PART)/clock.digest flow/pdm_partition/route.tcl
PNR_IN_pdm_partition/eco = $(PNR_PART)/route.digest flow/pdm_partition/eco.tcl
PNR_IN_pdm_partition/final = $(PNR_PART)/eco.digest flow/pdm_partition/final.tcl
PNR_IN_pdm_partition/gds = $(PNR_PART)/final.digest scripts/merge_gds.py $(PNR_GDS_CELLS)
PNR_IN_pdm_top/clock = $(PNR_TOP)/place.digest $(PNR_SHIFT_SDC_pdm_top) $(PNR_CELLS)/tree_cells.txt \
  flow/pdm_top/clock.tcl
PNR_IN_pdm_top/route = $(PNR_TOP)/clock.digest flow/pdm_top/route.tcl
PNR_IN_pdm_top/eco = $(PNR_TOP)/route.digest flow/pdm_top/eco.tcl
PNR_IN_pdm_top/final = $(PNR_TOP)/eco.digest flow/pdm_top/final.tcl
PNR_IN_pdm_top/gds = $(PNR_TOP)/final.digest $(PNR_PART)/gds.digest scripts/merge_gds.py $(PNR_GDS_CELLS)

$(PNR_PART)/clock.digest: | $(PNR_PART)/place.odb
$(PNR_PART)/route.digest: | $(PNR_PART)/clock.odb
$(PNR_PART)/eco.digest: | $(PNR_PART)/route.odb
$(PNR_PART)/final.digest: | $(PNR_PART)/eco.odb
$(PNR_PART)/gds.digest: | $(PNR_PART)/final.odb
$(PNR_TOP)/clock.digest: | $(PNR_TOP)/place.odb
$(PNR_TOP)/route.digest: | $(PNR_TOP)/clock.odb
$(PNR_TOP)/eco.digest: | $(PNR_TOP)/route.odb
$(PNR_TOP)/final.digest: | $(PNR_TOP)/eco.odb
$(PNR_TOP)/gds.digest: | $(PNR_TOP)/final.odb $(PNR_PART)/final.gds

# Run one stage script and print its wall time: $(call pnr_timed_stage,LEVEL,STAGE)
define pnr_timed_stage
	@echo "layout: $(1) $(2)"
	@rm -f $(PNR_DIR)/$(1)/$(2).odb
	@start=$$(date +%s); $(pnr_env_$(1)) PNR_SHIFT_SDC=$(PNR_SHIFT_SDC_$(1)) laypnr -exit -no_splash -threads $(PNR_THREADS) \
	  -log $(PNR_DIR)/$(1)/$(2).log flow/$(1)/$(2).tcl && \
	  echo "layout: $(1) $(2) took $$(( $$(date +%s) - start )) s"
endef

$(PNR_PART)/clock.odb: $(PNR_PART)/clock.digest
	$(call pnr_timed_stage,pdm_partition,clock)

$(PNR_PART)/route.odb: $(PNR_PART)/route.digest
	$(call pnr_timed_stage,pdm_partition,route)

$(PNR_PART)/eco.odb: $(PNR_PART)/eco.digest
	$(call pnr_timed_stage,pdm_partition,eco)

$(PNR_PART)/final.odb: $(PNR_PART)/final.digest
	$(call pnr_timed_stage,pdm_partition,final)

$(PNR_TOP)/clock.odb: $(PNR_TOP)/clock.digest
	$(call pnr_timed_stage,pdm_top,clock)

$(PNR_TOP)/route.odb: $(PNR_TOP)/route.digest
	$(call pnr_timed_stage,pdm_top,route)

$(PNR_TOP)/eco.odb: $(PNR_TOP)/eco.digest
	$(call pnr_timed_stage,pdm_top,eco)

$(PNR_TOP)/final.odb: $(PNR_TOP)/final.digest
	$(call pnr_timed_stage,pdm_top,final)

# Merge the kit's cell layouts into each level's routed DEF. The SRAM has no
# layout and stays a black box. The top takes the partition's GDS as a cell.
pnr_gds = @echo "layout: $(1) GDS"; start=$$(date +%s); rm -f $@; \
  python3 scripts/merge_gds.py --def $(PNR_DIR)/$(1)/final.def --tech $(PNR_PLATFORM)/KLayout/asap7.lyt \
    --tech-lef $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef --lef $(PNR_LEF_CELLS) $(2) \
    --gds $(PNR_GDS_CELLS) $(3) --allow-empty '$(PNR_GDS_BLACK_BOXES)' --out $@ \
    > $(PNR_DIR)/$(1)/gds.log 2>&1 || { tail $(PNR_DIR)/$(1)/gds.log; exit 1; }; \
  echo "layout: $(1) GDS took $$(( $$(date +%s) - start )) s"

$(PNR_PART)/final.gds: $(PNR_PART)/gds.digest
	$(call pnr_gds,pdm_partition,,)

$(PNR_TOP)/final.gds: $(PNR_TOP)/gds.digest
	$(call pnr_gds,pdm_top,$(PNR_PART)/pdm_partition.lef,$(PNR_PART)/final.gds)

.PHONY: cts-partition route-partition eco-partition final-partition gds-partition
.PHONY: cts-top route-top eco-top final-top gds-top layout
cts-partition: $(PNR_PART)/clock.odb
route-partition: $(PNR_PART)/route.odb
eco-partition: $(PNR_PART)/eco.odb
final-partition: $(PNR_PART)/final.odb
gds-partition: $(PNR_PART)/final.gds
cts-top: $(PNR_TOP)/clock.odb
route-top: $(PNR_TOP)/route.odb
eco-top: $(PNR_TOP)/eco.odb
final-top: $(PNR_TOP)/final.odb
gds-top: $(PNR_TOP)/final.gds

# Both levels from the netlists to GDS, with the partition's views and the pictures
layout: gds-partition abstract-partition gds-top pictures
