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

.PHONY: equivalence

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
	perl -0pe 's/^(\s*)output(\s+\[15:0\])?\s+scan_out\s*;/$${1}wire$${2} scan_out;/m; \
	  s{(module\s+cordelia_tcc\s*\()([^;]*?)\);}{$$1 . join(", ", grep { $$_ ne "scan_out" } map { s/^\s+|\s+$$//gr } split(/,/, $$2)) . ");"}se; \
	  s/^\s*sky130_fd_sc_hd__(?:fill|tapvpwrvgnd|decap)_\d+\s+\S+\s*\([^;]*\);\n//mg' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v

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
