# EQUIVALENCE
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real
# folder behind build/, with its inputs one folder below.
EQ_NETLIST ?= $(BUILD)/pnr/cordelia_tcc.v
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 3600
# The clones of a clock gate each have a latch, which can power up apart from
# the others, so the netlist is compared from a reset held for four rounds of
# every clock, which also covers the three-flop reset synchronizers.
EQ_RESET_CYCLES ?= 4
EQ_SRAM_LIB := $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
EQ_STAGES := $(BUILD)/synth/stages
EQ_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Netlist copy without scan_out
EQ_NETLIST_COPY = perl -0pe 's/^(\s*)output(\s+\[15:0\])?\s+scan_out\s*;/$${1}wire$${2} scan_out;/m; \
  s{(module\s+cordelia_tcc\s*\()([^;]*?)\);}{$$1 . join(", ", grep { $$_ ne "scan_out" } map { s/^\s+|\s+$$//gr } split(/,/, $$2)) . ");"}se; \
  s/^\s*sky130_fd_sc_hd__(?:fill|tapvpwrvgnd|decap)_\d+\s+\S+\s*\([^;]*\);\n//mg'

.PHONY: equivalence equivalence-layout equivalence-layout-bad

equivalence: $(EQ_NETLIST) $(BUILD)/synth/cordelia_tcc.v $(EQ_SRAM_LIB)
	test -d "$(realpath $(BUILD))"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(EQ_CELL_LIB) $(EQ_DIR)/in/cells.lib
	cp $(EQ_SRAM_LIB) $(EQ_DIR)/in/sram.lib
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages

# The reference has no scan_out, which the chains drive only in the netlist.
	gatesyn ref --top cordelia_tcc -G S=$(S) --lib $(EQ_DIR)/in/cells.lib --lib $(EQ_DIR)/in/sram.lib \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }

# The netlist copy turns scan_out into a wire, and drops tap, fill and decap cells, which have no function.
	$(EQ_NETLIST_COPY) $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v

# With scan_en at 0 every scan flip-flop loads its functional input.
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'cordelia_tcc'"; \
	  echo "verilog_design2_top: 'cordelia_tcc'"; \
	  echo "liberty_files: ['in/cells.lib', 'in/sram.lib']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_ring', 'clk_scan']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_ring_n: 0}"; \
	  echo "reset_cycles: $(EQ_RESET_CYCLES)"; \
	  echo "settle_on: each_clock"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml

# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget, 3 and up a refusal.
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -n 15 run.log; \
	  echo "eqcheck exit $$status"; exit $$status

# ROUTED NETLIST AGAINST THE SYNTHESIZED NETLIST
# Together with a proof of the synthesized netlist against the RTL, this closes the layout's
# equivalence without the RTL-to-layout proof, which finds no answer within its budget. The target
# reads netlists that earlier steps built and does not list them as prerequisites, so that it
# never starts a layout stage whose checksums differ.
EQ_LAYOUT_GOLDEN ?= $(BUILD)/synth/cordelia_tcc.v
EQ_LAYOUT_NETLIST ?= $(BUILD)/pnr/cordelia_tcc.v
EQ_LAYOUT_DIR ?= $(realpath $(BUILD))/eqcheck_layout
EQ_LAYOUT_THREADS := 4
EQ_LAYOUT_CPUS ?= 0-3
EQ_LAYOUT_BUDGET_S ?= 1800

equivalence-layout: $(EQ_SRAM_LIB)
	test -d "$(realpath $(BUILD))"
	test -f $(EQ_LAYOUT_GOLDEN)
	test -f $(EQ_LAYOUT_NETLIST)
	rm -rf $(EQ_LAYOUT_DIR)
	mkdir -p $(EQ_LAYOUT_DIR)/in
	cp $(EQ_CELL_LIB) $(EQ_LAYOUT_DIR)/in/cells.lib
	cp $(EQ_SRAM_LIB) $(EQ_LAYOUT_DIR)/in/sram.lib
	cp -r $(EQ_STAGES) $(EQ_LAYOUT_DIR)/in/stages

# The synthesized netlist ties scan_out to 0 and the routed one drives it from the chains, so
# both copies make it a wire.
	$(EQ_NETLIST_COPY) $(EQ_LAYOUT_GOLDEN) > $(EQ_LAYOUT_DIR)/in/synth.v
	$(EQ_NETLIST_COPY) $(EQ_LAYOUT_NETLIST) > $(EQ_LAYOUT_DIR)/in/routed.v

# With scan_en and test_mode at 0 the scan flip-flops load their functional inputs and the
# clock muxes pass the functional clocks.
	{ echo "input_paths:"; \
	  echo "  - ['in/synth.v']"; \
	  echo "  - ['in/routed.v']"; \
	  echo "verilog_design1_top: 'cordelia_tcc'"; \
	  echo "verilog_design2_top: 'cordelia_tcc'"; \
	  echo "liberty_files: ['in/cells.lib', 'in/sram.lib']"; \
	  echo "mode: replace"; \
	  echo "clock: ['clk_core', 'clk_ring', 'clk_scan']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_ring_n: 0}"; \
	  echo "reset_cycles: $(EQ_RESET_CYCLES)"; \
	  echo "settle_on: each_clock"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQ_LAYOUT_THREADS)"; \
	  echo "budget_wall_s: $(EQ_LAYOUT_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "trace_vcd: 'difference.vcd'"; } > $(EQ_LAYOUT_DIR)/job.yaml

# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget, 3 and up a refusal.
	cd $(EQ_LAYOUT_DIR) && start=$$(date +%s); \
	  taskset -c $(EQ_LAYOUT_CPUS) eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" >> run.log; \
	  grep -E 'Found difference|diagnosis|Verdict|^eqcheck exit' run.log | tail -n 12; exit $$status

# BAD CASE
# In a copy of the routed netlist the AND-OR gate in front of stage 1 of the ring's delay line
# becomes an OR-AND, which reaches ring_out_data eight clk_ring edges later. The proof has to end
# in a difference (exit 1). A changed gate deep in the frame assembly was named as the suspect but
# ended in no answer (exit 2), so the fault sits where a short run from reset shows it.
EQ_LAYOUT_BAD_DIR = $(realpath $(BUILD))/eqcheck_layout_bad

equivalence-layout-bad:
	test -d "$(realpath $(BUILD))"
	rm -rf $(EQ_LAYOUT_BAD_DIR)
	mkdir -p $(EQ_LAYOUT_BAD_DIR)
	perl -pe 's/^(\s*)sky130_fd_sc_hd__a21o_1(\s+\\u_ring\._146_\s)/$${1}sky130_fd_sc_hd__o21a_1$${2}/' \
	  $(EQ_LAYOUT_NETLIST) > $(EQ_LAYOUT_BAD_DIR)/routed_bad.v
	test "$$(diff $(EQ_LAYOUT_NETLIST) $(EQ_LAYOUT_BAD_DIR)/routed_bad.v | grep -c '^>')" = 1

# The make call fails with its own code, so the verdict and exit of eqcheck are read from its log.
	@$(MAKE) --no-print-directory equivalence-layout EQ_LAYOUT_NETLIST=$(EQ_LAYOUT_BAD_DIR)/routed_bad.v \
	  EQ_LAYOUT_DIR=$(EQ_LAYOUT_BAD_DIR)/job || true; \
	  verdict=$$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(EQ_LAYOUT_BAD_DIR)/job/run.log | tail -n 1); \
	  status=$$(grep -o '^eqcheck exit [0-9]*' $(EQ_LAYOUT_BAD_DIR)/job/run.log | tail -n 1); \
	  echo "changed ring gate: $$verdict, $$status"; \
	  if [ "$$status" = "eqcheck exit 1" ] && [ "$$verdict" = "Verdict: NOT-EQUIVALENT (exit 1)" ]; then \
	    echo "the proof found the changed gate as it should"; \
	  else \
	    echo "the proof did not find the changed gate"; exit 1; \
	  fi
