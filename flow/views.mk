# ============================================================================
# views.mk : hand-off views and pin order of both levels
# ============================================================================

BUILD       ?= build
OPENROAD    ?= openroad
PYTHON      ?= python3
NUM_THREADS ?= 4

HANDOFF         := $(BUILD)/handoff
HANDOFF_DESIGNS := agc_port niwot_agc
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
HANDOFF_COMMON  := flow/kit.tcl flow/common.tcl

SDC_agc_port        ?= constraints/agc_port.func.sdc
SDC_niwot_agc       ?= constraints/niwot_agc.func.sdc
SHIFT_SDC_agc_port  ?= constraints/agc_port.shift.sdc
SHIFT_SDC_niwot_agc ?= constraints/niwot_agc.shift.sdc

MODE_SDC_func  = $(SDC_$(1))
MODE_SDC_shift = $(SHIFT_SDC_$(1))

# The top reads each partition through the flow's own views of it
PARTITION_VIEWS := $(BUILD)/agc_port/agc_port.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/agc_port/agc_port_$(corner).lib)
HANDOFF_BLOCKS_agc_port  :=
HANDOFF_BLOCKS_niwot_agc := $(PARTITION_VIEWS)

# Shift-mode Liberty views are written for the partition only
HANDOFF_SHIFT_CORNERS_agc_port  := $(HANDOFF_CORNERS)
HANDOFF_SHIFT_CORNERS_niwot_agc :=

.DELETE_ON_ERROR:

# $(call handoff_openroad,design,script,log[,environment])
handoff_openroad = mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs && \
  $(4) DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) HANDOFF_DIR=$(HANDOFF)/$(1) NUM_THREADS=$(NUM_THREADS) \
  $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) -log $(HANDOFF)/logs/$(3).log $(2) \
  > $(HANDOFF)/logs/$(3).out 2>&1 || (tail -20 $(HANDOFF)/logs/$(3).out; exit 1)

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# Copies of the routed layout and of the flow's netlist, written by the
# final stage only
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	mkdir -p $$(@D) && cp $$< $$@.tmp && mv $$@.tmp $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.v
	mkdir -p $$(@D) && cp $$< $$@.tmp && mv $$@.tmp $$@

HANDOFF_INPUTS_$(1) := $(BUILD)/$(1)/final.odb $(HANDOFF_COMMON) flow/$(1).tcl

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1)_pg.v &: \
    $$(HANDOFF_INPUTS_$(1)) flow/handoff_abstract.tcl
	$$(call handoff_openroad,$(1),flow/handoff_abstract.tcl,$(1)_abstract)

# Liberty and SPEF of one corner come from one session
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef &: \
    $$(HANDOFF_INPUTS_$(1)) flow/handoff_timing.tcl flow/model_derates.tcl flow/model_limits.tcl $(SDC_$(1)) constraints/common.tcl \
    $(HANDOFF_BLOCKS_$(1))
	$$(call handoff_openroad,$(1),flow/handoff_timing.tcl,$(1)_timing_$(corner),\
	  CORNER=$(corner) SDC_FILE=$(SDC_$(1)))
)

# Shift mode, one corner a session on the functional view's SPEF
$(foreach corner,$(HANDOFF_SHIFT_CORNERS_$(1)),
$(HANDOFF)/$(1)/$(1)_shift_$(corner).lib: \
    $(HANDOFF)/$(1)/$(1)_$(corner).lib $$(HANDOFF_INPUTS_$(1)) flow/handoff_timing.tcl flow/model_derates.tcl flow/model_limits.tcl \
    $(SHIFT_SDC_$(1)) constraints/common.tcl
	$$(call handoff_openroad,$(1),flow/handoff_timing.tcl,$(1)_timing_shift_$(corner),\
	  CORNER=$(corner) MODE=shift SDC_FILE=$(SHIFT_SDC_$(1)))
)

# Budgets from the flow's SDC, with the clock arrivals of the corners' SPEF
$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(1).$(mode).sdc: \
    $$(HANDOFF_INPUTS_$(1)) flow/handoff_sdc.tcl $(call MODE_SDC_$(mode),$(1)) constraints/common.tcl \
    $(HANDOFF_BLOCKS_$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
	$$(call handoff_openroad,$(1),flow/handoff_sdc.tcl,$(1)_sdc_$(mode),\
	  MODE=$(mode) SDC_FILE=$(call MODE_SDC_$(mode),$(1)))
)

HANDOFF_VIEWS_$(1) := \
  $(HANDOFF)/$(1)/$(1).gds \
  $(HANDOFF)/$(1)/$(1).lef \
  $(HANDOFF)/$(1)/$(1).v \
  $(HANDOFF)/$(1)/$(1)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS_$(1)),$(HANDOFF)/$(1)/$(1)_shift_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc)
endef

$(foreach design,$(HANDOFF_DESIGNS),$(eval $(call handoff_level,$(design))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: handoff pin-order

handoff: $(foreach design,$(HANDOFF_DESIGNS),$(HANDOFF_VIEWS_$(design)))

# Pin order and sides of both routed levels against the pin tables
pin-order: $(foreach design,$(HANDOFF_DESIGNS),$(BUILD)/$(design)/final.def) \
           checks/pin_order.py $(wildcard flow/pins/*.csv)
	@mkdir -p $(BUILD)/checks
	$(PYTHON) checks/pin_order.py --build $(BUILD) --report $(BUILD)/checks/pin_order.rpt
