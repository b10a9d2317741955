# Source of revision 2

# Release 2.0's sources stay as they are; the ECO takes a copy with the patches of eco/ applied,
# in this order, and bench cases made again by the patched model. Each patch that exists is
# applied, and a required one that is missing stops the target: ECO_REQUIRED_PATCHES="rtl model tb"
ECO_SOURCE_DIR := $(BUILD_ROOT)/eco/src
ECO_LOG_DIR := $(BUILD_ROOT)/eco/logs
ECO_PATCH_ORDER := rtl model tb
ECO_REQUIRED_PATCHES ?= rtl model
ECO_BENCH_PLUSARGS ?=
ECO_SOURCE_INPUTS = $(shell find rtl model tb tests -type f ! -path '*/__pycache__/*' | sort) design.json \
  make/eco_source.mk scripts/eco_design.py $(wildcard eco/*.patch)

.PHONY: eco-source
eco-source:
	@for name in $(ECO_REQUIRED_PATCHES); do \
	  test -f eco/$$name.patch || { echo "eco-source: eco/$$name.patch is required and missing"; exit 1; }; \
	done
	@for patch in $(wildcard eco/*.patch); do \
	  case " $(ECO_PATCH_ORDER) " in \
	    *" $$(basename $$patch .patch) "*) ;; \
	    *) echo "eco-source: $$patch is not one of $(ECO_PATCH_ORDER)"; exit 1 ;; \
	  esac; \
	done
	@mkdir -p $(ECO_LOG_DIR)
	@hash=$$( { sha256sum $(ECO_SOURCE_INPUTS); echo "$(ECO_BENCH_PLUSARGS)"; } | sha256sum | cut -d" " -f1); \
	stamp=$(ECO_SOURCE_DIR).hash; \
	if [ -f $(ECO_SOURCE_DIR)/design.json ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	  echo "eco-source: $(ECO_SOURCE_DIR) up to date"; \
	  exit 0; \
	fi; \
	rm -f $$stamp; \
	rm -rf $(ECO_SOURCE_DIR) && mkdir -p $(ECO_SOURCE_DIR); \
	echo "eco-source: copying rtl model tb tests design.json into $(ECO_SOURCE_DIR)"; \
	cp -r rtl model tb tests design.json $(ECO_SOURCE_DIR)/ || exit 1; \
	find $(ECO_SOURCE_DIR) -name __pycache__ -prune -exec rm -rf {} +; \
	for name in $(ECO_PATCH_ORDER); do \
	  if [ ! -f eco/$$name.patch ]; then \
	    echo "eco-source: no eco/$$name.patch, $$name stays as in release 2.0"; \
	    continue; \
	  fi; \
	  echo "eco-source: applying eco/$$name.patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE_DIR) \
	    < eco/$$name.patch > $(ECO_LOG_DIR)/$$name.patch.log 2>&1 || { \
	    cat $(ECO_LOG_DIR)/$$name.patch.log; \
	    echo "eco-source: eco/$$name.patch does not apply"; \
	    exit 1; \
	  }; \
	  sed "s/^/  /" $(ECO_LOG_DIR)/$$name.patch.log; \
	done; \
	echo "eco-source: making the bench cases with the patched model"; \
	rm -rf $(ECO_SOURCE_DIR)/tests/cases; \
	python3 $(ECO_SOURCE_DIR)/model/gen_cases.py > $(ECO_LOG_DIR)/gen_cases.log 2>&1 || { \
	  tail -20 $(ECO_LOG_DIR)/gen_cases.log; \
	  echo "eco-source: the patched model's cases failed, see $(ECO_LOG_DIR)/gen_cases.log"; \
	  exit 1; \
	}; \
	tail -1 $(ECO_LOG_DIR)/gen_cases.log; \
	python3 scripts/eco_design.py --design $(ECO_SOURCE_DIR)/design.json --source $(ECO_SOURCE_DIR) \
	  --out $(ECO_SOURCE_DIR)/design.json --plusargs "$(ECO_BENCH_PLUSARGS)" || exit 1; \
	echo "$$hash" > $$stamp; \
	echo "eco-source: done"
