# ============================================================================
# checks.mk : project checks beside sign-off
# ============================================================================

PYTHON      ?= python3
OPENROAD    ?= openroad
BUILD       ?= build
CHECKS_LOGS := $(BUILD)/checks

# Partition database for the floorplan targets (default: place, else global)
FLOORPLAN_DB     ?=
# 1 for a database that precedes scan stitching; chains are then not judged
BEFORE_STITCHING ?= 0
# Clock-tree databases (default: the latest stage from cts on)
CLOCK_PARTITION_DB ?=
CLOCK_TOP_DB       ?=

# A session that stops before its closing line fails, whatever its status
closing_line = if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(1); then \
	  echo "FAIL no closing line in $(1)"; exit 1; fi; \
	  grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(1) && exit $$status || exit 1

OWN_CHECKS := gray-skew-slow gray-skew-fast xsim flat-timing clock-targets floorplan-targets

.PHONY: own-checks $(addprefix check-,$(OWN_CHECKS))

# Every check runs, and the target fails if any of them fails
own-checks:
	@mkdir -p $(CHECKS_LOGS)
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || status=1; \
	done; \
	exit $$status

check-gray-skew-slow check-gray-skew-fast: corner = $(subst check-gray-skew-,,$@)
check-gray-skew-slow check-gray-skew-fast:
	@mkdir -p $(CHECKS_LOGS)
	@echo "== gray_skew $(corner)"
	@CORNER=$(corner) BUILD_DIR=$(BUILD)/agc_port $(OPENROAD) -no_init -exit -threads 4 \
	  -log $(CHECKS_LOGS)/gray_skew_$(corner).log checks/gray_skew.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE|lane|bit)|passed, .* failed' $(CHECKS_LOGS)/gray_skew_$(corner).log; \
	  $(call closing_line,$(CHECKS_LOGS)/gray_skew_$(corner).log)

check-xsim:
	@mkdir -p $(CHECKS_LOGS)
	@echo "== xsim"
	@$(PYTHON) checks/xsim.py --work $(CHECKS_LOGS)/xsim

check-flat-timing:
	@mkdir -p $(CHECKS_LOGS)
	@echo "== flat_timing"
	@$(PYTHON) checks/flat_timing.py --build $(BUILD) --work $(CHECKS_LOGS)/flat_timing

check-clock-targets:
	@mkdir -p $(CHECKS_LOGS)
	@echo "== clock_targets"
	@$(PYTHON) checks/clock_targets.py --build $(BUILD) --work $(CHECKS_LOGS)/clock_targets \
	  $(if $(CLOCK_PARTITION_DB),--partition-db $(CLOCK_PARTITION_DB)) \
	  $(if $(CLOCK_TOP_DB),--top-db $(CLOCK_TOP_DB))

check-floorplan-targets:
	@mkdir -p $(CHECKS_LOGS)
	@echo "== floorplan_targets"
	@FLOORPLAN_DB=$(FLOORPLAN_DB) BEFORE_STITCHING=$(BEFORE_STITCHING) BUILD_DIR=$(BUILD)/agc_port \
	  $(OPENROAD) -no_init -exit -threads 4 -log $(CHECKS_LOGS)/floorplan_targets.log \
	  checks/floorplan_targets.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|NOTE)|passed, .* failed' $(CHECKS_LOGS)/floorplan_targets.log; \
	  $(call closing_line,$(CHECKS_LOGS)/floorplan_targets.log)
