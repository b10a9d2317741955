# Figures of the integration notes

# The figures are measured in MEASURE_BUILD, which is only read, and written with the
# sessions' logs to MEASURE_OUT. MEASURE_PARTS takes a subset of: partition top checks handoff.
# A damaged copy shows a failure: MEASURE_BUILD=build/damaged MEASURE_PARTS=partition, with the
# partition's report.json cut to half its length (JSON that ends inside a string) or its scan
# chain report cut inside the third chain's line, and with all but the hand-off, the slow clock
# targets report cut inside its row of the skew within clk_meas
MEASURE_RUN ?=
MEASURE_BUILD ?= $(BUILD_ROOT)
MEASURE_OUT ?= $(CHECKS_DIR)/integration
MEASURE_PARTS ?= partition top checks handoff
MEASURE_JOBS ?= 3

.PHONY: measure-integration
measure-integration:
	@test -n "$(strip $(MEASURE_RUN))" || { echo "measure-integration: MEASURE_RUN is empty; name the run, as in MEASURE_RUN=signoff_19"; exit 1; }
	@python3 scripts/measure_integration.py --build-root $(MEASURE_BUILD) --out $(MEASURE_OUT) --run "$(MEASURE_RUN)" \
	  --parts $(MEASURE_PARTS) --jobs $(MEASURE_JOBS)
