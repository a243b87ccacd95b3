# ============================================================================
# Makefile : Niwot-AGC physical-design flow
# ============================================================================

NUM_THREADS ?= 4
YOSYS       ?= yosys
OPENROAD    ?= openroad
BUILD       ?= build

DESIGNS := agc_port niwot_agc
STAGES  := synth floorplan macros pins pdn place tree cts hold route detail_route eco eco_hold final gds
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

SHIFT_SDC_agc_port  ?= constraints/agc_port.shift.sdc
SHIFT_SDC_niwot_agc ?= constraints/niwot_agc.shift.sdc

# The top reads the routed partition through its abstract and timing views,
# and its shift-mode repairs through the partition's shift-mode views
VIEWS_agc_port  := $(BUILD)/agc_port/agc_port.lef \
                   $(foreach corner,$(CORNERS),$(BUILD)/agc_port/agc_port_$(corner).lib)
SHIFT_VIEWS_agc_port := $(foreach corner,$(CORNERS),$(BUILD)/agc_port/agc_port_shift_$(corner).lib)
BLOCKS_agc_port  :=
BLOCKS_niwot_agc := $(VIEWS_agc_port)
SHIFT_BLOCKS_agc_port  :=
SHIFT_BLOCKS_niwot_agc := $(SHIFT_VIEWS_agc_port)

FLOW_COMMON := flow/kit.tcl flow/common.tcl

# Layout views for the GDS
KLAYOUT      ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_GDS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

MACROS_agc_port  := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
MACROS_niwot_agc := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
LEF_BLOCKS_niwot_agc := $(BUILD)/agc_port/agc_port.lef
GDS_BLOCKS_niwot_agc := $(BUILD)/agc_port/final.gds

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

$(BUILD)/%/place.odb: $(BUILD)/%/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/timing_report.tcl $(FLOW_COMMON) flow/%.tcl $$(SDC_$$*)
	$(call run_openroad,$*,flow/place.tcl,$(BUILD)/$*/place.log)

$(BUILD)/%/tree.odb: $(BUILD)/%/place.odb flow/cts.tcl flow/clocks.tcl $(FLOW_COMMON) flow/%.tcl $$(SDC_$$*)
	$(call run_openroad,$*,flow/cts.tcl,$(BUILD)/$*/cts.log)

$(BUILD)/%/cts.odb: $(BUILD)/%/tree.odb flow/cts_repair.tcl flow/clocks.tcl flow/timing_report.tcl $(FLOW_COMMON) flow/%.tcl $$(SDC_$$*)
	$(call run_openroad,$*,flow/cts_repair.tcl,$(BUILD)/$*/cts_repair.log)

# Hold in scan shift mode, where the asynchronous trees meet on scan_clk
$(BUILD)/%/hold.odb: $(BUILD)/%/cts.odb flow/hold.tcl $(FLOW_COMMON) flow/%.tcl $$(SHIFT_SDC_$$*) $$(SHIFT_BLOCKS_$$*)
	$(call run_openroad,$*,flow/hold.tcl,$(BUILD)/$*/hold.log,SHIFT_SDC_FILE=$(SHIFT_SDC_$*))

# Each level repairs shift-mode hold again at global route, in a session of
# its own: one session cannot hold both modes' partition views, and the
# partition's hold stage alone left a shift-mode miss at the fast corner
ROUTE_SHIFT_agc_port  := flow/route_shift.tcl $(SHIFT_SDC_agc_port)
ROUTE_SHIFT_niwot_agc := flow/route_shift.tcl $(SHIFT_SDC_niwot_agc) $(SHIFT_BLOCKS_niwot_agc)

$(BUILD)/%/route.odb: $(BUILD)/%/hold.odb flow/route.tcl flow/clocks.tcl flow/timing_report.tcl $(FLOW_COMMON) flow/%.tcl $$(SDC_$$*) $$(ROUTE_SHIFT_$$*)
	$(call run_openroad,$*,flow/route.tcl,$(BUILD)/$*/route.log)
	$(if $(ROUTE_SHIFT_$*),$(call run_openroad,$*,flow/route_shift.tcl,$(BUILD)/$*/route_shift.log,SHIFT_SDC_FILE=$(SHIFT_SDC_$*)))

$(BUILD)/%/detail_route.odb: $(BUILD)/%/route.odb flow/detail_route.tcl $(FLOW_COMMON) flow/%.tcl
	$(call run_openroad,$*,flow/detail_route.tcl,$(BUILD)/$*/detail_route.log)

# Last setup and hold misses mended on the routed database
$(BUILD)/%/eco.odb: $(BUILD)/%/detail_route.odb flow/extract.tcl flow/eco.tcl flow/clocks.tcl flow/timing_report.tcl $(FLOW_COMMON) flow/%.tcl $$(SDC_$$*)
	$(call run_openroad,$*,flow/extract.tcl,$(BUILD)/$*/eco_extract.log,EXTRACT_STAGE=detail_route)
	$(call run_openroad,$*,flow/eco.tcl,$(BUILD)/$*/eco.log)

# Shift-mode hold on the routed database at the fast corner, timed with its
# own extraction; the result is extracted and checked again the same way,
# and the check fails on any miss
$(BUILD)/%/eco_hold.odb: $(BUILD)/%/eco.odb flow/extract.tcl flow/eco_hold.tcl $(FLOW_COMMON) flow/%.tcl $$(SDC_$$*) $$(SHIFT_SDC_$$*) $$(SHIFT_BLOCKS_$$*)
	$(call run_openroad,$*,flow/extract.tcl,$(BUILD)/$*/eco_hold_extract.log,EXTRACT_STAGE=eco)
	$(call run_openroad,$*,flow/eco_hold.tcl,$(BUILD)/$*/eco_hold.log,ECO_HOLD_MODE=repair SHIFT_SDC_FILE=$(SHIFT_SDC_$*))
	$(call run_openroad,$*,flow/extract.tcl,$(BUILD)/$*/eco_hold_check_extract.log,EXTRACT_STAGE=eco_hold)
	$(call run_openroad,$*,flow/eco_hold.tcl,$(BUILD)/$*/eco_hold_check.log,ECO_HOLD_MODE=check ECO_HOLD_STAGE=eco_hold SHIFT_SDC_FILE=$(SHIFT_SDC_$*))

$(BUILD)/%/final.odb: $(BUILD)/%/eco_hold.odb flow/final.tcl flow/fill_trim.tcl flow/clocks.tcl flow/timing_report.tcl $(FLOW_COMMON) flow/%.tcl $$(SDC_$$*)
	$(call run_openroad,$*,flow/final.tcl,$(BUILD)/$*/final.log)

# The kit's cell and memory layouts, and the routed partition at the top
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/gds.py $$(GDS_BLOCKS_$$*)
	$(KLAYOUT) -b -r flow/gds.py \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd def_file=$(BUILD)/$*/final.def \
	  -rd top=$* \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(MACROS_$*),$(SRAM_DIR)/lef/$(macro).lef) $(LEF_BLOCKS_$*)" \
	  -rd gds_files="$(CELL_GDS) $(foreach macro,$(MACROS_$*),$(SRAM_DIR)/gds/$(macro).gds) $(GDS_BLOCKS_$*)" \
	  -rd out=$@.tmp > $(BUILD)/$*/gds.log 2>&1 || (tail -20 $(BUILD)/$*/gds.log; exit 1)
	mv $@.tmp $@

# Global placement alone, for CI
$(BUILD)/%/global.odb: $(BUILD)/%/pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) flow/%.tcl $$(SDC_$$*)
	$(call run_openroad,$*,flow/place.tcl,$(BUILD)/$*/global.log,PLACE_STOP=global)

# Placement judged at global route: the route stage's layers and
# adjustments without its repairs, and the overflowed gcells drawn over the
# placed cells
$(BUILD)/%/congestion_place.log: $(BUILD)/%/place.odb flow/congestion.tcl $(FLOW_COMMON) flow/%.tcl
	$(call run_openroad,$*,flow/congestion.tcl,$@)

.PRECIOUS: $(BUILD)/%/congestion_place.log

$(BUILD)/%/congestion_place.png: $(BUILD)/%/congestion_place.log flow/congestion_boxes.py flow/picture.tcl flow/picture.py
	DB_FILE=$(BUILD)/$*/place.odb BOX_FILE=$(BUILD)/$*/congestion_place.boxes \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/$*/congestion_picture.log 2>&1
	python3 flow/congestion_boxes.py $< $(BUILD)/$*/congestion_place.rpt >> $(BUILD)/$*/congestion_place.boxes
	$(KLAYOUT) -zz -r flow/picture.py -rd boxes=$(BUILD)/$*/congestion_place.boxes -rd out=$@ -rd width=1600 \
	  >> $(BUILD)/$*/congestion_picture.log 2>&1

# The top's cells whose nets meet one partition, and how many stand above it
$(BUILD)/%/port_placement.txt: $(BUILD)/%/place.odb flow/port_placement.tcl
	DB_FILE=$< $(OPENROAD) -no_init -exit flow/port_placement.tcl > $@.tmp 2>&1 || (tail -5 $@.tmp; exit 1)
	grep "cells meeting" $@.tmp > $@

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

$(BUILD)/agc_port/agc_port.lef: $(BUILD)/agc_port/final.odb flow/abstract.tcl $(FLOW_COMMON)
	$(call run_openroad,agc_port,flow/abstract.tcl,$(BUILD)/agc_port/abstract.log)

# One corner a session, each with its own extraction; the SPEF comes with
# the Liberty view
$(BUILD)/agc_port/agc_port_%.lib: $(BUILD)/agc_port/final.odb flow/timing_model.tcl flow/model_derates.tcl flow/model_limits.tcl flow/agc_port.tcl $(FLOW_COMMON) $(SDC_agc_port)
	$(call run_openroad,agc_port,flow/timing_model.tcl,$(BUILD)/agc_port/timing_model_$*.log,CORNER=$*)

# Shift mode, one corner a session on the functional view's SPEF
$(BUILD)/agc_port/agc_port_shift_%.lib: $(BUILD)/agc_port/agc_port_%.lib flow/timing_model.tcl flow/model_derates.tcl flow/model_limits.tcl flow/agc_port.tcl $(FLOW_COMMON) $(SHIFT_SDC_agc_port) constraints/common.tcl
	$(call run_openroad,agc_port,flow/timing_model.tcl,$(BUILD)/agc_port/timing_model_shift_$*.log,CORNER=$* MODE=shift SHIFT_SDC_FILE=$(SHIFT_SDC_agc_port))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

STAGE_FILE_synth        := synth.v
STAGE_FILE_floorplan    := floorplan.odb
STAGE_FILE_macros       := macros.odb
STAGE_FILE_pins         := pins.odb
STAGE_FILE_pdn          := pdn.odb
STAGE_FILE_place        := place.odb
STAGE_FILE_tree         := tree.odb
STAGE_FILE_cts          := cts.odb
STAGE_FILE_hold         := hold.odb
STAGE_FILE_route        := route.odb
STAGE_FILE_detail_route := detail_route.odb
STAGE_FILE_eco          := eco.odb
STAGE_FILE_eco_hold     := eco_hold.odb
STAGE_FILE_final        := final.odb
STAGE_FILE_gds          := final.gds

$(foreach design,$(DESIGNS),$(foreach stage,$(STAGES),\
  $(eval $(design)-$(stage): $(BUILD)/$(design)/$(STAGE_FILE_$(stage)))))

.PHONY: all views ci-flow $(DESIGNS) $(foreach design,$(DESIGNS),$(addprefix $(design)-,$(STAGES)) clean-$(design))

all: $(DESIGNS)
agc_port: agc_port-gds views
niwot_agc: niwot_agc-gds
views: $(VIEWS_agc_port) $(SHIFT_VIEWS_agc_port)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

SIGNOFF     ?= signoff
SIGNOFF_OUT ?= $(BUILD)/signoff
# A whole run renews each level's row of runs/signoff.csv, which is then
# committed with the run's record; SIGNOFF_RECORD= compares with it instead
SIGNOFF_RECORD ?= --record

# Every level from a clean checkout to GDS; then sign-off, the project's own
# checks, the scan chains on the routed netlists, the pin order and the
# hand-off views. The partition's sign-off runs beside the top's flow, and the
# top's sign-off (its drc takes about two hours) beside the own checks; the
# top's run reads the partition's, so it starts after it. Each pair keeps
# going when one of them fails, so that a failed sign-off does not stop the
# other level's flow half way. Each run is kept
# whatever its verdict, and the target fails if any of them fails.
.PHONY: signoff signoff-agc_port signoff-niwot_agc release-checks
signoff:
	@status=0; \
	$(MAKE) --no-print-directory agc_port || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-agc_port niwot_agc || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-niwot_agc release-checks || status=1; \
	exit $$status

# The checks read both routed levels, so they wait for them
release-checks: agc_port niwot_agc
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory scan-check scan-sim SCAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory pin-order || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

signoff-agc_port: agc_port
	$(SIGNOFF) run signoff/agc_port.toml $(SIGNOFF_RECORD) -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/agc_port-full > $(BUILD)/signoff-agc_port.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/signoff-agc_port.log; exit $$status

signoff-niwot_agc: niwot_agc
	$(SIGNOFF) run signoff/niwot_agc.toml $(SIGNOFF_RECORD) -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/niwot_agc-full > $(BUILD)/signoff-niwot_agc.log 2>&1; \
	  status=$$?; tail -1 $(BUILD)/signoff-niwot_agc.log; exit $$status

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

# ----------------------------------------------------------------------------
# Wire RC
# ----------------------------------------------------------------------------

# Extracted RC per layer of each routed level, the source of layer_rc in
# flow/kit.tcl
RC_STAGE ?= detail_route
.PHONY: correlate-rc
# The routed databases are read as they stand, never rebuilt here
correlate-rc:
	$(foreach design,$(DESIGNS),test -f $(BUILD)/$(design)/$(RC_STAGE).odb && \
	  $(call run_openroad,$(design),flow/correlate_rc.tcl,$(BUILD)/$(design)/correlate_rc.log,RC_STAGE=$(RC_STAGE)) &&) true
	@cat $(foreach design,$(DESIGNS),$(BUILD)/$(design)/correlate_rc.rpt)

# ----------------------------------------------------------------------------
# Release records
# ----------------------------------------------------------------------------

# Cell count by RTL module, and the stage, check and DRC deck times of a build
.PHONY: module-cells step-times
module-cells:
	python3 flow/module_cells.py --work $(BUILD)/module_cells

step-times:
	python3 runs/step_times.py --build $(BUILD) agc_port niwot_agc

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains are checked and shifted on the database of SCAN_STAGE
SCAN_STAGE ?= place

$(BUILD)/%/scan.v: $(BUILD)/%/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	$(call run_openroad,$*,tests/scan/write_netlist.tcl,$(BUILD)/$*/scan_netlist.log,SCAN_STAGE=$(SCAN_STAGE))

.PHONY: scan-sim scan-check
scan-sim: $(BUILD)/agc_port/scan.v $(BUILD)/niwot_agc/scan.v tests/scan/scan_sim.py tests/scan/scan_tb.sv
	python3 tests/scan/scan_sim.py --work $(BUILD)/scan_sim --jobs $(NUM_THREADS) \
	  --port-netlist $(BUILD)/agc_port/scan.v --port-report $(BUILD)/agc_port/scan_chains.rpt \
	  --top-netlist $(BUILD)/niwot_agc/scan.v --top-report $(BUILD)/niwot_agc/scan_chains.rpt

scan-check: $(BUILD)/agc_port/$(SCAN_STAGE).odb $(BUILD)/niwot_agc/$(SCAN_STAGE).odb flow/scan_check.tcl
	@$(call run_openroad,agc_port,flow/scan_check.tcl,$(BUILD)/agc_port/scan_check.log,SCAN_STAGE=$(SCAN_STAGE))
	@$(call run_openroad,niwot_agc,flow/scan_check.tcl,$(BUILD)/niwot_agc/scan_check.log,SCAN_STAGE=$(SCAN_STAGE))
	@grep -h "^SCAN CHECK" $(BUILD)/agc_port/scan_check.log $(BUILD)/niwot_agc/scan_check.log

# Project checks beside sign-off
include checks/checks.mk

# Hand-off views and pin order of both levels
include flow/views.mk

# The test command that CI runs
include test.mk
