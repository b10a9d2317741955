# Mneme-SQM build

THREADS ?= 4
BUILD_ROOT := build
YOSYS := yosys -q -c
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
export THREADS BUILD_ROOT

.PHONY: all synth floorplan place final gds pictures-routed ci-flow ci-early check-floorplan pictures ci clean-flow \
  check-divider-phase check-scan-shift check-reset-x handoff check-handoff
all: place

# Sources of each level
RTL_COMMON := rtl/common/sqm_pkg.sv $(filter-out rtl/common/sqm_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_sqm_corr := $(RTL_COMMON) $(sort $(wildcard rtl/corr/*.sv))
RTL_sqm_top := $(RTL_sqm_corr) $(sort $(wildcard rtl/top/*.sv rtl/engine/*.sv))
# Procedures of the stages through placement; later stages name their own
FLOW_LIB := flow/lib/common.tcl flow/lib/kit.tcl flow/lib/tracks.tcl
BACKEND_LIB := $(FLOW_LIB) flow/lib/backend.tcl
# ECO procedures, read by the ECO and final stages alone
ECO_LIB := flow/lib/eco_route.tcl

# Run a stage only when the content of its inputs differs from what made its output.
# Arguments: block, stage script, output, inputs, tool and its environment
define run_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/reports $(BUILD_ROOT)/$(1)/logs
	@hash=$$(sha256sum $(4) | cut -d" " -f1 | sha256sum | cut -d" " -f1); \
	stamp=$(BUILD_ROOT)/$(1)/$(3).hash; \
	if [ -f $(BUILD_ROOT)/$(1)/$(3) ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  echo "$(1) $(2): running"; \
	  rm -f $$stamp; \
	  start=$$(date +%s); \
	  if ! BLOCK=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) $(5) flow/stages/$(2).tcl > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1; then \
	    tail -20 $(BUILD_ROOT)/$(1)/logs/$(2).log; \
	    echo "$(1) $(2): failed, see $(BUILD_ROOT)/$(1)/logs/$(2).log"; \
	    exit 1; \
	  fi; \
	  echo "$$hash" > $$stamp; \
	  echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# Stages of one level; the top also takes the partition's abstract, whose views every stage
# from the floorplan on reads
define level_stages
$(1)_SETUP := flow/$(1)/setup.tcl flow/lib/kit.tcl
$(1)_DIR := $(BUILD_ROOT)/$(1)
$(1)_SDC := constraints/$(1)/func.sdc

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-global_place $(1)-scan_chains $(1)-place
$(1)-synth:
	$$(call run_stage,$(1),synth,1_synth.v,$$(RTL_$(1)) flow/stages/synth.tcl $$($(1)_SETUP),$(YOSYS))

$(1)-scan: $(1)-synth $(2)
	$$(call run_stage,$(1),scan,2_1_scan.odb,$$($(1)_DIR)/1_synth.v flow/stages/scan.tcl $$($(1)_SETUP) $$(FLOW_LIB) $(3),$(OPENROAD))

$(1)-floorplan: $(1)-scan
	$$(call run_stage,$(1),floorplan,2_floorplan.odb,$$($(1)_DIR)/2_1_scan.odb $$($(1)_DIR)/1_synth.kept flow/stages/floorplan.tcl flow/$(1)/floorplan.tcl $$($(1)_SDC) $$($(1)_SETUP) $$(FLOW_LIB) $(3),$(OPENROAD))

$(1)-global_place: $(1)-floorplan
	$$(call run_stage,$(1),global_place,3_1_global_place.odb,$$($(1)_DIR)/2_floorplan.odb flow/stages/global_place.tcl $$($(1)_SDC) $$($(1)_SETUP) $$(FLOW_LIB) $(3),$(OPENROAD))

$(1)-scan_chains: $(1)-global_place
	$$(call run_stage,$(1),scan_chains,3_2_scan_chains.odb,$$($(1)_DIR)/3_1_global_place.odb flow/stages/scan_chains.tcl $$($(1)_SDC) $$($(1)_SETUP) $$(FLOW_LIB) $(3),$(OPENROAD))

$(1)-place: $(1)-scan_chains
	$$(call run_stage,$(1),detail_place,3_place.odb,$$($(1)_DIR)/3_2_scan_chains.odb flow/stages/detail_place.tcl $$($(1)_SDC) $$($(1)_SETUP) $$(FLOW_LIB) $(3),$(OPENROAD))

.PHONY: $(1)-cts $(1)-global_route $(1)-route $(1)-extract $(1)-eco $(1)-final $(1)-gds
$(1)-cts: $(1)-place
	$$(call run_stage,$(1),cts,4_1_cts.odb,$$($(1)_DIR)/3_place.odb flow/stages/cts.tcl flow/$(1)/clock.tcl $$($(1)_SDC) $$($(1)_SETUP) $$(BACKEND_LIB) $(3),$(OPENROAD))
	$$(call run_stage,$(1),hold,4_cts.odb,$$($(1)_DIR)/4_1_cts.odb flow/stages/hold.tcl flow/$(1)/clock.tcl $$($(1)_SDC) $$($(1)_SETUP) $$(BACKEND_LIB) $(3),$(OPENROAD))

$(1)-global_route: $(1)-cts
	$$(call run_stage,$(1),global_route,5_1_global_route.odb,$$($(1)_DIR)/4_cts.odb flow/stages/global_route.tcl flow/lib/antennas.tcl flow/$(1)/clock.tcl $$(wildcard flow/$(1)/route.tcl) $$($(1)_SDC) $$($(1)_SETUP) $$(BACKEND_LIB) $(3),$(OPENROAD))

$(1)-route: $(1)-global_route
	$$(call run_stage,$(1),detail_route,5_2_route.odb,$$($(1)_DIR)/5_1_global_route.odb flow/stages/detail_route.tcl flow/lib/antennas.tcl flow/$(1)/clock.tcl $$($(1)_SETUP) $$(BACKEND_LIB) $(3),$(OPENROAD))

$(1)-extract: $(1)-route
	$$(call run_stage,$(1),extract,5_2_route.spef,$$($(1)_DIR)/5_2_route.odb flow/stages/extract.tcl flow/$(1)/clock.tcl $$($(1)_SDC) $$($(1)_SETUP) $$(BACKEND_LIB) $(3),$(OPENROAD))

$(1)-eco: $(1)-extract
	$$(call run_stage,$(1),eco,5_3_eco.odb,$$($(1)_DIR)/5_2_route.odb $$($(1)_DIR)/5_2_route.spef flow/stages/eco.tcl flow/stages/extract.tcl flow/lib/antennas.tcl flow/$(1)/clock.tcl $$(wildcard flow/$(1)/eco.tcl) $$($(1)_SDC) $$($(1)_SETUP) $$(BACKEND_LIB) $$(ECO_LIB) $(3),$(OPENROAD))

$(1)-final: $(1)-$(if $(6),fix,eco)
	$$(call run_stage,$(1),final,6_final.odb,$$($(1)_DIR)/$(if $(6),5_4_fix.odb,5_3_eco.odb) flow/stages/final.tcl flow/stages/clock_slew.tcl $$($(1)_SETUP) $$(BACKEND_LIB) $$(ECO_LIB) $(3),$(if $(6),FINAL_SOURCE=5_4_fix.odb )$(OPENROAD))

$(1)-gds: $(1)-final $(4)
	$$(call run_stage,$(1),gds,6_final.gds,$$($(1)_DIR)/6_final.def flow/stages/gds.tcl flow/stages/gds.py $$($(1)_SETUP) $(5),$(OPENROAD))
endef

# The top takes the partition's abstract and merges its GDS
PARTITION_ABSTRACT := $(BUILD_ROOT)/sqm_corr/sqm_corr.lef $(foreach corner,slow typical fast,$(BUILD_ROOT)/sqm_corr/sqm_corr_$(corner).lib $(BUILD_ROOT)/sqm_corr/sqm_corr_$(corner).sinks)
$(eval $(call level_stages,sqm_corr,,,,))
$(eval $(call level_stages,sqm_top,sqm_corr-abstract,$(PARTITION_ABSTRACT),sqm_corr-gds,$(BUILD_ROOT)/sqm_corr/6_final.gds,fix))

# The top's last clock skew repair and hold repair, on the ECO's routed and extracted database
.PHONY: sqm_top-clock sqm_top-fix
sqm_top-clock: sqm_top-eco
	$(call run_stage,sqm_top,eco_clock,5_4_clock.odb,$(sqm_top_DIR)/5_3_eco.odb flow/stages/eco_clock.tcl flow/stages/extract.tcl flow/lib/antennas.tcl flow/sqm_top/clock.tcl flow/sqm_top/eco.tcl $(sqm_top_SDC) $(sqm_top_SETUP) $(BACKEND_LIB) $(ECO_LIB) $(PARTITION_ABSTRACT),$(OPENROAD))

sqm_top-fix: sqm_top-clock
	$(call run_stage,sqm_top,eco_fix,5_4_fix.odb,$(sqm_top_DIR)/5_4_clock.odb flow/stages/eco_fix.tcl flow/stages/eco.tcl flow/stages/extract.tcl flow/lib/antennas.tcl flow/sqm_top/clock.tcl flow/sqm_top/eco.tcl $(sqm_top_SDC) constraints/sqm_top/shift.sdc $(sqm_top_SETUP) $(BACKEND_LIB) $(ECO_LIB) $(PARTITION_ABSTRACT),$(OPENROAD))

# Partition abstract for the top, from the final database; ABSTRACT_SOURCE=3_place.odb gives
# one from the placement, so that the top can start before the partition is routed
ABSTRACT_SOURCE ?= 6_final.odb
ABSTRACT_STAGE := $(if $(filter 3_place.odb,$(ABSTRACT_SOURCE)),sqm_corr-place,sqm_corr-final)
ABSTRACT_PARASITICS := $(if $(filter 6_final.odb,$(ABSTRACT_SOURCE)),$(sqm_corr_DIR)/6_final.spef)
ABSTRACT_INPUTS := $(sqm_corr_DIR)/$(ABSTRACT_SOURCE) $(ABSTRACT_PARASITICS) flow/stages/abstract.tcl $(sqm_corr_SDC) $(sqm_corr_SETUP) $(BACKEND_LIB)
ABSTRACT_TOOL := ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD)
.PHONY: sqm_corr-abstract
sqm_corr-abstract: $(ABSTRACT_STAGE)
	$(call run_stage,sqm_corr,abstract,sqm_corr_slow.lib,$(ABSTRACT_INPUTS),ABSTRACT_CORNER=slow $(ABSTRACT_TOOL))
	$(call run_stage,sqm_corr,abstract,sqm_corr_typical.lib,$(ABSTRACT_INPUTS),ABSTRACT_CORNER=typical $(ABSTRACT_TOOL))
	$(call run_stage,sqm_corr,abstract,sqm_corr_fast.lib,$(ABSTRACT_INPUTS),ABSTRACT_CORNER=fast $(ABSTRACT_TOOL))

synth: sqm_corr-synth sqm_top-synth
floorplan: sqm_corr-floorplan sqm_top-floorplan
place: sqm_corr-place sqm_top-place
final: sqm_corr-final sqm_top-final
gds: sqm_corr-gds sqm_top-gds

# Partition through placement, held to its constraints, macros and supplies
CI_DATABASE ?= 3_place.odb
CI_SDC ?= constraints/sqm_corr/func.sdc constraints/sqm_corr/shift.sdc
ci-flow: sqm_corr-place
	@for sdc in $(CI_SDC); do \
	  echo "ci-flow: checking $(CI_DATABASE) with $$sdc"; \
	  BLOCK=sqm_corr BUILD_DIR=$(sqm_corr_DIR) CHECK_DATABASE=$(CI_DATABASE) CHECK_SDC=$$sdc \
	    $(OPENROAD) flow/stages/ci_check.tcl > $(sqm_corr_DIR)/logs/ci_check.log 2>&1 \
	    || { grep -E "^FAIL|Error" $(sqm_corr_DIR)/logs/ci_check.log; exit 1; }; \
	  grep "CI checks passed" $(sqm_corr_DIR)/logs/ci_check.log; \
	done

# Constraints and taps of each level before routing
ci-early: sqm_corr-place sqm_top-synth
	signoff run signoff/sqm_corr.toml --early $(sqm_corr_DIR)/3_place.odb --out $(BUILD_ROOT)/signoff/sqm_corr.early
	signoff run signoff/sqm_top.toml --early $(sqm_top_DIR)/1_synth.v --out $(BUILD_ROOT)/signoff/sqm_top.early

# Placed designs and flow settings against the floorplan and scan targets; CHECK_SET
# replaces expected values, as in CHECK_SET="target_utilization 0.40"
check-floorplan: sqm_corr-place sqm_top-place
	@for block in sqm_corr sqm_top; do \
	  BLOCK=$$block BUILD_DIR=$(BUILD_ROOT)/$$block CHECK_SET="$(CHECK_SET)" \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_ROOT)/$$block/logs/check_floorplan.log 2>&1; \
	  status=$$?; \
	  grep -E "^(pass|FAIL|Expecting)|checks (passed|failed)" $(BUILD_ROOT)/$$block/logs/check_floorplan.log; \
	  test $$status -eq 0 || exit 1; \
	done

# Pictures of both levels for the run records, placed and routed
PICTURE_WIDTH ?= 1400
pictures: sqm_corr-place sqm_top-place
	@for block in sqm_corr sqm_top; do \
	  BLOCK=$$block BUILD_DIR=$(BUILD_ROOT)/$$block PICTURE_STAGE=3_place PICTURE=runs/$${block}_placed.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(OPENROAD) flow/stages/picture.tcl > $(BUILD_ROOT)/$$block/logs/picture.log 2>&1 \
	    || { tail -5 $(BUILD_ROOT)/$$block/logs/picture.log; exit 1; }; \
	  grep Wrote $(BUILD_ROOT)/$$block/logs/picture.log; \
	done

pictures-routed: sqm_corr-final sqm_top-final
	@for block in sqm_corr sqm_top; do \
	  BLOCK=$$block BUILD_DIR=$(BUILD_ROOT)/$$block PICTURE_STAGE=6_final PICTURE=runs/$${block}_routed.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	    $(OPENROAD) flow/stages/picture.tcl > $(BUILD_ROOT)/$$block/logs/picture.log 2>&1 \
	    || { tail -5 $(BUILD_ROOT)/$$block/logs/picture.log; exit 1; }; \
	  grep Wrote $(BUILD_ROOT)/$$block/logs/picture.log; \
	done

# Continuous integration: every step runs even after a failure, and the last line counts them.
# The top is placed on the partition's abstract from its placement, so that CI stops short of
# the partition's routing.
CI_DIR := $(BUILD_ROOT)/ci
SIGNOFF_STEPS := lock,design,bench,mutants

# Run one CI step with its log; arguments: name, command
define ci_step
echo "ci: $(1): running"; \
	start=$$(date +%s); \
	if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then outcome=passed; else outcome=failed; tail -15 $(CI_DIR)/$(1).log; fi; \
	echo "ci: $(1): $$outcome in $$(( $$(date +%s) - start )) s"; \
	echo "$$outcome $(1)" >> $(CI_DIR)/outcomes
endef

# Regenerate the bench cases in a scratch copy and compare them with the committed ones
CI_CASES := $(CI_DIR)/cases
ci_cases = rm -rf $(CI_CASES) && mkdir -p $(CI_CASES)/rtl/common $(CI_CASES)/tests \
  && cp -r model $(CI_CASES)/model && cp rtl/common/sqm_pkg.sv $(CI_CASES)/rtl/common/ \
  && python3 $(CI_CASES)/model/gen_cases.py && diff -r $(CI_CASES)/tests/cases tests/cases

# Build every document, stopping at the first warning
ci_documents = mkdir -p $(CI_DIR)/doc && for file in doc/*.rst; do \
  echo "$$file"; python3 -m docutils --halt=warning --report=warning $$file $(CI_DIR)/doc/$$(basename $$file .rst).html || exit 1; done

# The sign-off runs simulate while the flow places, each with its own threads
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && date +%s > $(CI_DIR)/start
	@( $(call ci_step,signoff_sqm_corr,signoff run signoff/sqm_corr.toml --only $(SIGNOFF_STEPS) --out $(BUILD_ROOT)/signoff/sqm_corr.ci); \
	  $(call ci_step,signoff_sqm_top,signoff run signoff/sqm_top.toml --only $(SIGNOFF_STEPS) --out $(BUILD_ROOT)/signoff/sqm_top.ci); \
	  touch $(CI_DIR)/signoff.done ) &
	@$(call ci_step,ci-flow,$(MAKE) --no-print-directory ci-flow)
	@$(call ci_step,ci-early,$(MAKE) --no-print-directory ci-early)
	@$(call ci_step,check-floorplan,$(MAKE) --no-print-directory check-floorplan ABSTRACT_SOURCE=3_place.odb)
	@$(call ci_step,test_channel,python3 model/tests/test_channel.py)
	@$(call ci_step,test_align,python3 model/tests/test_align.py)
	@$(call ci_step,cases,$(ci_cases))
	@$(call ci_step,documents,$(ci_documents))
	@$(call ci_step,divider_phase,scripts/divider_phase.sh)
	@$(call ci_step,reset_x,scripts/reset_x.sh)
	@while [ ! -f $(CI_DIR)/signoff.done ]; do sleep 10; done
	@passed=$$(grep -c '^passed' $(CI_DIR)/outcomes); \
	failed=$$(grep -c '^failed' $(CI_DIR)/outcomes); \
	echo "ci: $$(( $$(date +%s) - $$(cat $(CI_DIR)/start) )) s in all"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The project's own simulations: divider phase on the RTL and on the final netlists
# with their clock trees, scan shift through every chain of the final netlists,
# four-state reset on the RTL and the synthesized netlists
CHECKS_DIR := $(BUILD_ROOT)/checks

check-divider-phase: sqm_top-final
	scripts/divider_phase.sh --out $(CHECKS_DIR)/divider_phase
	scripts/divider_phase.sh --netlist $(sqm_top_DIR)/6_final.v --partition $(sqm_corr_DIR)/6_final.v \
	  --verilator --out $(CHECKS_DIR)/divider_phase_netlist

check-scan-shift: sqm_corr-final sqm_top-final
	scripts/scan_shift.py --top-netlist $(sqm_top_DIR)/6_final.v \
	  --partition-netlist $(sqm_corr_DIR)/6_final.v --out $(CHECKS_DIR)/scan_shift

check-reset-x: sqm_corr-synth sqm_top-synth
	scripts/reset_x.sh --out $(CHECKS_DIR)/reset_x
	scripts/reset_x.sh --netlist --top $(sqm_top_DIR)/1_synth.v \
	  --partition $(sqm_corr_DIR)/1_synth.v --out $(CHECKS_DIR)/reset_x_netlist

clean-flow:
	rm -rf $(sqm_corr_DIR) $(sqm_top_DIR)

# Sign-off of both levels and the project's own checks
include make/checks.mk
include make/handoff.mk
include make/measure.mk
