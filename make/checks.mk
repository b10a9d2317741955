# Sign-off and own checks

# Sign-off output folders that the own checks read, the partition's abstract that times
# the top alone, the top's constraints, and the placed databases that utilization is held to
PARTITION_RUN ?= $(BUILD_ROOT)/signoff/sqm_corr.full
TOP_RUN ?= $(BUILD_ROOT)/signoff/sqm_top.full
PARTITION_ABSTRACT_DIR ?= $(sqm_corr_DIR)
TOP_CONSTRAINTS ?= constraints/sqm_top
PARTITION_PLACED ?= $(sqm_corr_DIR)/3_place.odb
TOP_PLACED ?= $(sqm_top_DIR)/3_place.odb
export PARTITION_RUN TOP_RUN PARTITION_ABSTRACT_DIR TOP_CONSTRAINTS PARTITION_PLACED TOP_PLACED
STA := sta -no_init -exit
CORNERS := slow fast
FLAT_MODES := func shift

.PHONY: check-crossings check-flat-timing check-clock-targets signoff

# Crossings among clk_core, clk_smp and clk_meas at each level and corner. A tighter limit
# shows a failure: CROSSING_OPTIONS="--skew-limit 0.05"
check-crossings:
	@scripts/crossing_report.sh --out $(CHECKS_DIR)/crossings $(CROSSING_OPTIONS)

# Flat timing of the top with the partitions linked in, one session for each mode and
# corner. A margin on the slack shows a failure: FLAT_SLACK_MARGIN=5, and so does an early
# run, which has no parasitics: TOP_RUN=build/signoff/sqm_top.early
check-flat-timing:
	@rm -rf $(CHECKS_DIR)/flat_timing && mkdir -p $(CHECKS_DIR)/flat_timing
	@sessions=0; failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(CORNERS); do \
	    echo "check-flat-timing: $$mode $$corner: running"; \
	    sessions=$$((sessions + 1)); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(CHECKS_DIR)/flat_timing \
	      $(STA) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/$$mode.$$corner.log 2>&1 || failed=$$((failed + 1)); \
	    cat $(CHECKS_DIR)/flat_timing/$$mode.$$corner.txt 2>/dev/null; \
	    grep -E "^(pass|FAIL|missing input|Error)" $(CHECKS_DIR)/flat_timing/$$mode.$$corner.log; \
	  done; \
	done; \
	echo "check-flat-timing: $$failed of $$sessions sessions failed"; \
	test $$failed -eq 0

# Utilization, insertion delay and skew of the final databases, with the skew on every crossing
# between clk_core and the divided clocks at each level and flat. Each corner has one session,
# which times the partition and the top alone in a session each. A tighter limit shows a
# failure: CLOCK_INSERTION_LIMIT=1.0 or CLOCK_SKEW_LIMIT=0.05, and so does the top's placement
# held to the partition's utilization: PARTITION_PLACED=build/sqm_top/3_place.odb
check-clock-targets:
	@rm -rf $(CHECKS_DIR)/clock_targets && mkdir -p $(CHECKS_DIR)/clock_targets
	@sessions=0; failed=0; \
	for corner in $(CORNERS); do \
	  echo "check-clock-targets: $$corner: running"; \
	  sessions=$$((sessions + 1)); \
	  CLOCK_CORNER=$$corner CLOCK_OUT=$(CHECKS_DIR)/clock_targets \
	    $(STA) scripts/clock_targets.tcl > $(CHECKS_DIR)/clock_targets/$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  cat $(CHECKS_DIR)/clock_targets/$$corner.txt 2>/dev/null; \
	  grep -E "^(pass|FAIL|missing input|Error)" $(CHECKS_DIR)/clock_targets/$$corner.log; \
	done; \
	echo "check-clock-targets: $$failed of $$sessions sessions failed"; \
	test $$failed -eq 0

# Rebuild every level to GDS, sign off each and run every own check. Each step runs even
# after a failure, and the last line counts them. Sign-off's OPEN verdict counts as run,
# since its open items stand in signoff/pending.
SIGNOFF_LOG_DIR := $(CHECKS_DIR)/signoff

# Run one step with its log; arguments: name, command
define signoff_step
echo "signoff: $(1): running"; \
	start=$$(date +%s); \
	if ( $(2) ) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1; then outcome=passed; else outcome=failed; tail -15 $(SIGNOFF_LOG_DIR)/$(1).log; fi; \
	echo "signoff: $(1): $$outcome in $$(( $$(date +%s) - start )) s"; \
	echo "$$outcome $(1)" >> $(SIGNOFF_LOG_DIR)/outcomes
endef

# Sign off one level into its folder; arguments: level, folder, jobs
define signoff_level
echo "signoff: $(1): running"; \
	start=$$(date +%s); \
	signoff run signoff/$(1).toml -j $(3) --record --out $(2) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1; \
	verdict=$$(grep -E "^SIGNOFF [A-Z]+" $(SIGNOFF_LOG_DIR)/$(1).log | tail -1); \
	case "$$verdict" in "SIGNOFF PASS"*) outcome=passed ;; "SIGNOFF OPEN"*) outcome=open ;; *) outcome=failed ;; esac; \
	echo "$${verdict:-no verdict, see $(SIGNOFF_LOG_DIR)/$(1).log}"; \
	echo "signoff: $(1): $$outcome in $$(( $$(date +%s) - start )) s"; \
	echo "$$outcome $(1)" >> $(SIGNOFF_LOG_DIR)/outcomes
endef

# Threads of each part, pinned so that a run repeats exactly: the partition's build alone,
# then its sign-off run beside the top's build, then the top's sign-off run beside the
# simulations of the final netlists
PARTITION_THREADS ?= 12
PARTITION_SIGNOFF_JOBS ?= 4
TOP_THREADS ?= 10
TOP_SIGNOFF_JOBS ?= 8

signoff:
	@rm -rf $(SIGNOFF_LOG_DIR) && mkdir -p $(SIGNOFF_LOG_DIR) && date +%s > $(SIGNOFF_LOG_DIR)/start
	@$(call signoff_step,sqm_corr-gds,$(MAKE) --no-print-directory sqm_corr-gds THREADS=$(PARTITION_THREADS))
	@$(call signoff_step,sqm_corr-abstract,$(MAKE) --no-print-directory sqm_corr-abstract THREADS=$(PARTITION_THREADS))
	@( $(MAKE) --no-print-directory signoff-partition THREADS=$(PARTITION_SIGNOFF_JOBS); touch $(SIGNOFF_LOG_DIR)/partition.done ) &
	@$(call signoff_step,sqm_top-gds,$(MAKE) --no-print-directory sqm_top-gds THREADS=$(TOP_THREADS))
	@while [ ! -f $(SIGNOFF_LOG_DIR)/partition.done ]; do sleep 30; done
	@( $(MAKE) --no-print-directory signoff-simulations; touch $(SIGNOFF_LOG_DIR)/simulations.done ) &
	@$(call signoff_level,sqm_top,$(TOP_RUN),$(TOP_SIGNOFF_JOBS))
	@while [ ! -f $(SIGNOFF_LOG_DIR)/simulations.done ]; do sleep 30; done
	@$(call signoff_step,check-crossings,$(MAKE) --no-print-directory check-crossings)
	@$(call signoff_step,check-flat-timing,$(MAKE) --no-print-directory check-flat-timing)
	@$(call signoff_step,check-clock-targets,$(MAKE) --no-print-directory check-clock-targets)
	@passed=$$(grep -c '^passed' $(SIGNOFF_LOG_DIR)/outcomes); \
	open=$$(grep -c '^open' $(SIGNOFF_LOG_DIR)/outcomes); \
	failed=$$(grep -c '^failed' $(SIGNOFF_LOG_DIR)/outcomes); \
	echo "signoff: $$(( $$(date +%s) - $$(cat $(SIGNOFF_LOG_DIR)/start) )) s in all"; \
	echo "signoff: $$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# Parts of the release run that go side by side with another
.PHONY: signoff-partition signoff-simulations
signoff-partition:
	@$(call signoff_level,sqm_corr,$(PARTITION_RUN),$(THREADS))

signoff-simulations:
	@$(call signoff_step,check-divider-phase,$(MAKE) --no-print-directory check-divider-phase)
	@$(call signoff_step,check-scan-shift,$(MAKE) --no-print-directory check-scan-shift)
	@$(call signoff_step,check-reset-x,$(MAKE) --no-print-directory check-reset-x)
	@$(call signoff_step,check-floorplan,$(MAKE) --no-print-directory check-floorplan)
