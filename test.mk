# ============================================================================
# test.mk : the test command that CI runs
# ============================================================================

.PHONY: test

test:
	mkdir -p $(BUILD)/ci-top
	bash checks/ci_steps.sh

# Test vectors from the reference model
.PHONY: cases

cases:
	python3 tests/cases/gen_cases.py

# Partition bench of the restart cases at the partition ports
PORT_BENCH  := $(BUILD)/port-bench
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PORT_BENCH_MODELS := \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: port-bench

port-bench:
	mkdir -p $(PORT_BENCH)
	verilator --binary --timing --assert -Wno-fatal -DFUNCTIONAL -j 8 --top-module agc_port_tb -o sim \
	  --Mdir $(PORT_BENCH)/obj rtl/niwot_pkg.sv $(sort $(wildcard rtl/wrap/*.sv)) \
	  $(sort $(wildcard rtl/port/*.sv)) tb/agc_port_tb.sv $(PORT_BENCH_MODELS) > $(PORT_BENCH)/build.log 2>&1 \
	  || (tail -20 $(PORT_BENCH)/build.log; exit 1)
	@$(PORT_BENCH)/obj/sim +case=restart > $(PORT_BENCH)/restart.log 2>&1; status=$$?; \
	  grep -E '^(CHECK|BENCH)|%Error' $(PORT_BENCH)/restart.log; \
	  [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(PORT_BENCH)/restart.log \
	  && ! grep -qE 'BENCH FAIL|%Error' $(PORT_BENCH)/restart.log
