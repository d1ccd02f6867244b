# Hand-off sessions in the layout tool

HANDOFF_THREADS ?= 4

# Run one script of OpenROAD commands with its output in LOG.out, and print
# the output's lines that match PATTERN: $(call handoff_session,LOG,SCRIPT,PATTERN)
handoff_session = laypnr -exit -no_splash -threads $(HANDOFF_THREADS) -log $(1) $(2) > $(1).out 2>&1 \
  || { tail -20 $(1).out; echo "handoff: $(2) failed, see $(1)"; exit 1; }; \
  grep -E '$(3)' $(1).out || true
