# Flat timing, level reports and the summed IR drop

FLAT_DIR ?= build/flat
FLAT_THREADS ?= 4
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss ff tt
FLAT_TOP_DIR ?= $(PNR_TOP)
FLAT_PART_DIR ?= $(PNR_PART)
REPORT_DIR ?= build/reports
LEVEL_CORNERS ?= ss ff tt
IR_PARTITION_REPORT ?= build/signoff/pdm_partition/report.json
IR_TOP_REPORT ?= build/signoff/pdm_top/report.json
PENDING ?= signoff/pending

# Goals that write the final databases; empty to take the files as they are
FLAT_GOALS ?= final-partition final-top

# Pass or fail a check by the count of its failures in the shell variable
# failed. A failure passes while the pending list holds a row with the
# check's key, and a row that nothing fails under is reported.
define flat_verdict
	if [ "$$failed" -eq 0 ]; then \
	  if grep -qE '^$(1)([[:space:]]|$$)' $(PENDING) 2>/dev/null; then echo "$(1): passes, so its row in $(PENDING) must go"; fi; \
	elif grep -qE '^$(1)([[:space:]]|$$)' $(PENDING) 2>/dev/null; then \
	  echo "$(1): failed, and listed in $(PENDING)"; \
	else \
	  exit 1; \
	fi
endef

flat_env = FLOW_HOME=$(FLOW_HOME) PNR_BLOCK=pdm_top FLAT_PARTITION_CELL=pdm_partition \
  FLAT_TOP_NETLIST=$(FLAT_TOP_DIR)/final.v FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/final.spef \
  FLAT_PARTITION_NETLIST=$(FLAT_PART_DIR)/final.v FLAT_PARTITION_SPEF=$(FLAT_PART_DIR)/final.spef

# Rows of one table of the summary: $(call flat_table,TAG)
flat_table = for run in $(flat_runs); do sed -n 's/^$(1)|//p' $(FLAT_DIR)/$$run/summary.part 2>/dev/null; done
flat_runs = $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))

# One laypnr session for each mode and corner, then the summary
.PHONY: flat-timing
flat-timing: $(FLAT_GOALS)
	@mkdir -p $(FLAT_DIR)
	@for run in $(flat_runs); do \
	  mode=$${run%_*}; corner=$${run#*_}; rm -rf $(FLAT_DIR)/$$run; mkdir -p $(FLAT_DIR)/$$run; \
	  echo "flat: $$mode at $$corner"; start=$$(date +%s); \
	  $(flat_env) PNR_OUT=$(FLAT_DIR)/$$run FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/pdm_top_$$mode.sdc \
	    laypnr -exit -no_splash -threads $(FLAT_THREADS) -log $(FLAT_DIR)/$$run/timing.log tools/flat_timing.tcl 2>&1 \
	    | grep -E '^(flat:|Error)' || true; \
	  echo "flat: $$mode at $$corner took $$(( $$(date +%s) - start )) s"; \
	done
	@{ echo "Flat timing of pdm_top with the partition's netlist in each of its instances"; \
	  echo "top: $(FLAT_TOP_DIR)/final.v, final.spef; partition: $(FLAT_PART_DIR)/final.v, final.spef"; \
	  echo "The platform has one set of extraction rules, so each level's SPEF serves every corner."; \
	  echo "Slack that rests on the SRAM's typical-only model is an estimate."; \
	  echo; \
	  echo "Slack (ps)"; \
	  printf '%-6s %-6s %10s %11s %8s %10s %11s %8s\n' mode corner "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing; \
	  $(call flat_table,slack); \
	  echo; \
	  echo "Worst paths across partition edges, slack (ps); detail.txt and boundary.rpt of each run list them"; \
	  printf '%-6s %-6s %-24s %10s %10s\n' mode corner crossing setup hold; \
	  $(call flat_table,crossing); \
	  echo; \
	  echo "Clock arrival on the hops between the end regions and the outer partitions (ps, mean of the registers)"; \
	  printf '%-6s %-6s %-24s %8s %8s %8s\n' mode corner hop launch capture skew; \
	  $(call flat_table,hop); \
	  echo; \
	  echo "Checks"; \
	  for run in $(flat_runs); do \
	    if [ -s $(FLAT_DIR)/$$run/summary.part ]; then sed -n 's/^check|//p' $(FLAT_DIR)/$$run/summary.part; \
	    else echo "FAIL $${run%_*} $${run#*_}: the session stopped, see $(FLAT_DIR)/$$run/timing.log"; fi; \
	  done; \
	} > $(FLAT_DIR)/summary.txt
	@passed=$$(grep -c '^PASS' $(FLAT_DIR)/summary.txt); failed=$$(grep -c '^FAIL' $(FLAT_DIR)/summary.txt); \
	  echo "$$passed passed, $$failed failed" >> $(FLAT_DIR)/summary.txt; \
	  cat $(FLAT_DIR)/summary.txt; \
	  $(call flat_verdict,flat-timing)

# Clock figures of one level at each corner, each in a laypnr session of
# its own: $(call level_clocks,LEVEL,ENVIRONMENT)
define level_clocks
	@for corner in $(LEVEL_CORNERS); do \
	  echo "level: $(1) clocks at $$corner"; rm -f $(REPORT_DIR)/$(1).clock_$$corner; \
	  FLOW_HOME=$(FLOW_HOME) PNR_BLOCK=$(1) PNR_OUT=$(PNR_DIR)/$(1) PNR_SDC=constraints/$(1)_func.sdc $(2) \
	    LEVEL_CORNER=$$corner LEVEL_OUT=$(REPORT_DIR)/$(1).clock_$$corner \
	    laypnr -exit -no_splash -threads $(FLAT_THREADS) -log $(REPORT_DIR)/$(1).clock_$$corner.log \
	    scripts/level_report.tcl 2>&1 | grep -E '^(level:|Error)' || true; \
	done
endef

level_clock_args = $(foreach corner,$(LEVEL_CORNERS),--clock $(corner)=$(REPORT_DIR)/$(1).clock_$(corner))

# The cell report and the floorplan check judge more than these targets,
# so the level report reads their output and their failures stop nothing here.
.PHONY: level-report
level-report: $(FLAT_GOALS)
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/pdm_partition.cells.rpt $(REPORT_DIR)/pdm_top.cells.rpt
	@echo "level: cell reports"
	@$(MAKE) --no-print-directory cellrpt-partition NETLIST=$(PNR_PART)/final.def \
	  CELLRPT_OUT=$(REPORT_DIR)/pdm_partition.cells.rpt > $(REPORT_DIR)/pdm_partition.cells.log 2>&1 || true
	@$(MAKE) --no-print-directory cellrpt-top NETLIST=$(PNR_TOP)/final.def \
	  CELLRPT_OUT=$(REPORT_DIR)/pdm_top.cells.rpt > $(REPORT_DIR)/pdm_top.cells.log 2>&1 || true
	@echo "level: floorplan checks on the final DEFs"
	@python3 scripts/check_floorplan.py --level pdm_partition --def $(PNR_PART)/final.def \
	  --settings flow/pdm_partition/setup.tcl > $(REPORT_DIR)/pdm_partition.floorplan.txt 2>&1 || true
	@python3 scripts/check_floorplan.py --level pdm_top --def $(PNR_TOP)/final.def \
	  --settings flow/pdm_top/setup.tcl --lef $(PNR_PART)/pdm_partition.lef > $(REPORT_DIR)/pdm_top.floorplan.txt 2>&1 || true
	$(call level_clocks,pdm_partition,)
	$(call level_clocks,pdm_top,PNR_PARTITION_LIB=$(PNR_PART)/pdm_partition_CORNER.lib)
	@failed=0; for level in pdm_partition pdm_top; do \
	  python3 scripts/level_report.py --level $$level --cells $(REPORT_DIR)/$$level.cells.rpt \
	    --floorplan $(REPORT_DIR)/$$level.floorplan.txt $(call level_clock_args,$$level) \
	    --out $(REPORT_DIR)/$$level.txt || failed=$$((failed + 1)); \
	done; \
	$(call flat_verdict,level-report)

# The partition's and the top's static IR drop, added per supply net
.PHONY: ir-sum
ir-sum:
	@mkdir -p $(REPORT_DIR)
	@failed=0; python3 scripts/ir_sum.py --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT) \
	  --out $(REPORT_DIR)/ir_sum.txt || failed=1; \
	$(call flat_verdict,ir-sum)
