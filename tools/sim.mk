# SIMULATION
SIM_TOP     := tcc_tb
SIM_TESTS   := workload latency sparse links lock resets full masks trunc ring link_order ref_write
SIM_PERIOD  := 8.3167
SIM_SEED    ?= 1
SIM_THREADS ?= 4
SIM_DESIGN  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH   := tb/tcc_model.sv tb/tcc_tb.sv
SIM_CELLS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_SRAM    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SIM_MODELS  := $(BUILD)/sim_models
SIM_KIT     := $(SIM_MODELS)/sram.v $(SIM_CELLS)/primitives.v $(SIM_CELLS)/sky130_fd_sc_hd.v
SIM_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

.PHONY: sim sim-verilator

# The kit's SRAM model prints every access; a run-time copy has that turned off.
$(SIM_MODELS)/sram.v: $(SIM_SRAM)
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@.part
	mv $@.part $@

# A run passes when it prints BENCH PASS and never BENCH FAIL.
define sim_verdict
	if [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then \
	  echo "PASS  $$test"; \
	else \
	  echo "FAIL  $$test ($(1))"; failed=$$((failed + 1)); \
	fi
endef

# POPPY
sim: $(SIM_MODELS)/sram.v
	mkdir -p $(BUILD)/sim
	@failed=0; for test in $(SIM_TESTS); do \
	  poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(BUILD)/sim/cache \
	    --timescale 1ns/1ps $(SIM_DEFINES) $(SIM_BENCH) $(SIM_DESIGN) $(SIM_KIT) \
	    --top $(SIM_TOP) --seed $(SIM_SEED) +test=$$test +period_ns=$(SIM_PERIOD) \
	    > $(BUILD)/sim/$$test.log 2>&1; rc=$$?; \
	  $(call sim_verdict,$(BUILD)/sim/$$test.log); \
	done; \
	echo "$$failed of $(words $(SIM_TESTS)) runs failed"; [ $$failed -eq 0 ]

# VERILATOR
$(BUILD)/sim_verilator/obj/$(SIM_TOP): $(SIM_BENCH) $(SIM_DESIGN) $(SIM_MODELS)/sram.v
	mkdir -p $(BUILD)/sim_verilator
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  -Wno-TIMESCALEMOD --timescale 1ns/1ps $(SIM_DEFINES) --top-module $(SIM_TOP) \
	  $(SIM_BENCH) $(SIM_DESIGN) $(SIM_KIT) --Mdir $(BUILD)/sim_verilator/obj -o $(SIM_TOP) \
	  > $(BUILD)/sim_verilator/build.log 2>&1 || { tail -n 20 $(BUILD)/sim_verilator/build.log; exit 1; }

sim-verilator: $(BUILD)/sim_verilator/obj/$(SIM_TOP)
	@failed=0; for test in $(SIM_TESTS); do \
	  $(BUILD)/sim_verilator/obj/$(SIM_TOP) +test=$$test +period_ns=$(SIM_PERIOD) \
	    > $(BUILD)/sim_verilator/$$test.log 2>&1; rc=$$?; \
	  $(call sim_verdict,$(BUILD)/sim_verilator/$$test.log); \
	done; \
	echo "$$failed of $(words $(SIM_TESTS)) runs failed"; [ $$failed -eq 0 ]
