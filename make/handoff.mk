# Hand-off of both levels

# The hand-off is built from the final databases and check results already in BUILD_ROOT;
# it runs none of the flow or the checks, and fails on any input that is missing. The
# read-back can hold the partition's files to the checksums of an earlier hand-off's
# manifest: HANDOFF_REFERENCE=OLD/manifest.tsv
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_REFERENCE ?=
HANDOFF_RUN ?=
HANDOFF_JOBS ?= 2
HANDOFF_CROSSINGS ?= $(CHECKS_DIR)/crossings
HANDOFF_DIVIDER_PHASE ?= $(CHECKS_DIR)/divider_phase_netlist
HANDOFF_CHECK_DIR ?= $(CHECKS_DIR)/handoff

handoff:
	@test -n "$(strip $(HANDOFF_RUN))" || { echo "handoff: HANDOFF_RUN is empty; name the run, as in HANDOFF_RUN=handoff_1"; exit 1; }
	@python3 scripts/handoff.py --build-root $(BUILD_ROOT) --out $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" \
	  --crossings $(HANDOFF_CROSSINGS) --divider-phase $(HANDOFF_DIVIDER_PHASE) --jobs $(HANDOFF_JOBS) \
	  --signoff-run sqm_corr=$(PARTITION_RUN) --signoff-run sqm_top=$(TOP_RUN) --config sqm_top=signoff/sqm_top.toml

# Read every view back with the tool that takes it. A damaged copy shows a failure:
# HANDOFF_DIR=build/handoff_damaged after truncating one of its files
check-handoff:
	@test -n "$(PYTHON_EXE)" || { echo "check-handoff: PYTHON_EXE is not set, KLayout cannot read the layouts"; exit 1; }
	@$(PYTHON_EXE) scripts/check_handoff.py --handoff $(HANDOFF_DIR) --out $(HANDOFF_CHECK_DIR) --jobs $(HANDOFF_JOBS) \
	  --config sqm_top=signoff/sqm_top.toml $(if $(HANDOFF_REFERENCE),--reference $(HANDOFF_REFERENCE) --same sqm_corr)
