# Functional ECO of the top

# The changed sources are synthesized as the top is, and the change is made on the release's
# routed top. ECO_START names the release's stage to start from: 6_final, or 5_2_route to work
# before the final database exists.
ECO_START ?= 6_final
sqm_top_eco_DIR := $(BUILD_ROOT)/sqm_top_eco
ECO_START_TARGET := $(if $(filter 6_final,$(ECO_START)),sqm_top-final,sqm_top-extract)
ECO_SETUP := flow/sqm_top_eco/setup.tcl $(sqm_top_SETUP)
RTL_sqm_top_eco = $(shell find $(ECO_SOURCE_DIR)/rtl -name '*.sv' | sort)
ECO_INPUTS = $(sqm_top_DIR)/$(ECO_START).odb $(sqm_top_DIR)/$(ECO_START).spef $(sqm_top_DIR)/1_synth.v \
  $(sqm_top_eco_DIR)/1_synth.v flow/stages/eco_change.tcl flow/stages/eco_cones.py flow/stages/extract.tcl \
  flow/stages/clock_slew.tcl flow/lib/antennas.tcl flow/sqm_top_eco/clock.tcl flow/sqm_top/clock.tcl \
  $(sqm_top_SDC) constraints/sqm_top/shift.sdc $(ECO_SETUP) $(BACKEND_LIB) $(ECO_LIB) $(PARTITION_ABSTRACT)

.PHONY: sqm_top_eco-synth sqm_top_eco-final sqm_top_eco-gds
sqm_top_eco-synth: eco-source
	$(call run_stage,sqm_top_eco,synth,1_synth.v,$(RTL_sqm_top_eco) flow/stages/synth.tcl $(ECO_SETUP),$(YOSYS))

sqm_top_eco-final: sqm_top_eco-synth sqm_top-synth $(ECO_START_TARGET)
	$(call run_stage,sqm_top_eco,eco_change,6_final.odb,$(ECO_INPUTS),ECO_START=$(ECO_START) $(OPENROAD))

sqm_top_eco-gds: sqm_top_eco-final sqm_corr-gds
	$(call run_stage,sqm_top_eco,gds,6_final.gds,$(sqm_top_eco_DIR)/6_final.def flow/stages/gds.tcl flow/stages/gds.py $(ECO_SETUP) $(BUILD_ROOT)/sqm_corr/6_final.gds,$(OPENROAD))
