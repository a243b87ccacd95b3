# ============================================================================
# Makefile : Niwot-AGC physical-design flow
# ============================================================================

NUM_THREADS ?= 4
YOSYS       ?= yosys
OPENROAD    ?= openroad
BUILD       ?= build

DESIGNS := agc_port niwot_agc
STAGES  := synth floorplan macros pins pdn place
CORNERS := slow typ fast

export NUM_THREADS

# ----------------------------------------------------------------------------
# Inputs by design
# ----------------------------------------------------------------------------

RTL_COMMON    := rtl/niwot_pkg.sv $(sort $(wildcard rtl/wrap/*.sv))
RTL_agc_port  := $(RTL_COMMON) $(sort $(wildcard rtl/port/*.sv))
RTL_niwot_agc := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))

SDC_agc_port  ?= constraints/agc_port.func.sdc
SDC_niwot_agc ?= constraints/niwot_agc.func.sdc

# The top reads the placed partition through its abstract and timing views
VIEWS_agc_port  := $(BUILD)/agc_port/agc_port.lef \
                   $(foreach corner,$(CORNERS),$(BUILD)/agc_port/agc_port_$(corner).lib)
BLOCKS_agc_port  :=
BLOCKS_niwot_agc := $(VIEWS_agc_port)

FLOW_COMMON := flow/kit.tcl flow/common.tcl

# ----------------------------------------------------------------------------
# Stage commands
# ----------------------------------------------------------------------------

# $(call run_openroad,design,script,log[,environment])
run_openroad = mkdir -p $(BUILD)/$(1) && \
  $(4) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) \
  /usr/bin/time -f "%e" -o $(3).time \
  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) -log $(3) $(2) > $(3).out 2>&1 \
  || (tail -20 $(3).out; exit 1)

.SECONDEXPANSION:
.DELETE_ON_ERROR:

$(BUILD)/%/synth.v: flow/synth.tcl flow/kit.tcl flow/%.tcl $$(RTL_$$*) $$(BLOCKS_$$*)
	mkdir -p $(BUILD)/$*
	DESIGN=$* BUILD_DIR=$(BUILD)/$* /usr/bin/time -f "%e" -o $(BUILD)/$*/synth.log.time \
	  $(YOSYS) -q -l $(BUILD)/$*/synth.log -c flow/synth.tcl > /dev/null

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) flow/%.tcl $$(BLOCKS_$$*)
	$(call run_openroad,$*,flow/floorplan.tcl,$(BUILD)/$*/floorplan.log)

$(BUILD)/%/macros.odb: $(BUILD)/%/floorplan.odb flow/macros.tcl $(FLOW_COMMON) flow/%.tcl
	$(call run_openroad,$*,flow/macros.tcl,$(BUILD)/$*/macros.log)

$(BUILD)/%/pins.odb: $(BUILD)/%/macros.odb flow/pins.tcl $$(wildcard flow/pins/$$*.*.csv) $(FLOW_COMMON) flow/%.tcl
	$(call run_openroad,$*,flow/pins.tcl,$(BUILD)/$*/pins.log)

$(BUILD)/%/pdn.odb: $(BUILD)/%/pins.odb flow/pdn.tcl $(FLOW_COMMON) flow/%.tcl
	$(call run_openroad,$*,flow/pdn.tcl,$(BUILD)/$*/pdn.log)

$(BUILD)/%/place.odb: $(BUILD)/%/pdn.odb flow/place.tcl flow/timing_report.tcl $(FLOW_COMMON) flow/%.tcl $$(SDC_$$*)
	$(call run_openroad,$*,flow/place.tcl,$(BUILD)/$*/place.log)

# Global placement alone, for CI
$(BUILD)/%/global.odb: $(BUILD)/%/pdn.odb flow/place.tcl $(FLOW_COMMON) flow/%.tcl $$(SDC_$$*)
	$(call run_openroad,$*,flow/place.tcl,$(BUILD)/$*/global.log,PLACE_STOP=global)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

$(BUILD)/agc_port/agc_port.lef: $(BUILD)/agc_port/place.odb flow/abstract.tcl $(FLOW_COMMON)
	$(call run_openroad,agc_port,flow/abstract.tcl,$(BUILD)/agc_port/abstract.log)

$(BUILD)/agc_port/view_tree.odb: $(BUILD)/agc_port/place.odb flow/view_tree.tcl $(FLOW_COMMON) $(SDC_agc_port)
	$(call run_openroad,agc_port,flow/view_tree.tcl,$(BUILD)/agc_port/view_tree.log)

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output
$(BUILD)/agc_port/agc_port_%.lib: $(BUILD)/agc_port/view_tree.odb flow/timing_model.tcl $(FLOW_COMMON) $(SDC_agc_port)
	$(call run_openroad,agc_port,flow/timing_model.tcl,$(BUILD)/agc_port/timing_model_$*.log,CORNER=$*)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

STAGE_FILE_synth     := synth.v
STAGE_FILE_floorplan := floorplan.odb
STAGE_FILE_macros    := macros.odb
STAGE_FILE_pins      := pins.odb
STAGE_FILE_pdn       := pdn.odb
STAGE_FILE_place     := place.odb

$(foreach design,$(DESIGNS),$(foreach stage,$(STAGES),\
  $(eval $(design)-$(stage): $(BUILD)/$(design)/$(STAGE_FILE_$(stage)))))

.PHONY: all views ci-flow $(DESIGNS) $(foreach design,$(DESIGNS),$(addprefix $(design)-,$(STAGES)) clean-$(design))

all: $(DESIGNS)
agc_port: agc_port-place views
niwot_agc: niwot_agc-place
views: $(VIEWS_agc_port)

$(foreach design,$(DESIGNS),$(eval clean-$(design): ; rm -rf $(BUILD)/$(design)))

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# Partition through global placement; fails on an unconstrained endpoint, an
# SDC object that matches nothing, an illegal macro or an unconnected supply
ci-flow: $(BUILD)/agc_port/global.odb flow/ci_check.tcl
	@rm -f $(BUILD)/agc_port/ci_check.log
	@$(call run_openroad,agc_port,flow/ci_check.tcl,$(BUILD)/agc_port/ci_check.log) || true
	@grep -h -E "STA-[0-9]+.*not found|not found" $(BUILD)/agc_port/global.log $(BUILD)/agc_port/ci_check.log \
	  | sed 's/^/unmatched: /' > $(BUILD)/agc_port/ci_unmatched.txt || true
	@cat $(BUILD)/agc_port/ci_unmatched.txt
	@if grep -q "^CI CHECKS PASS" $(BUILD)/agc_port/ci_check.log && ! test -s $(BUILD)/agc_port/ci_unmatched.txt; then \
	  echo "CI FLOW PASS: agc_port through global placement"; \
	else \
	  echo "CI FLOW FAIL: agc_port through global placement (see $(BUILD)/agc_port/ci_check.log)"; exit 1; \
	fi
