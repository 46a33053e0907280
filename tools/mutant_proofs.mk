# MUTANT PROOFS
# A surviving mutant is proven harmless when the mutated RTL, synthesized as usual, is equivalent to
# the RTL at every port from a reset on. Each mutant is a patch tests/cases/mutant_NAME.patch.
MUTANT_DIR = $(realpath $(BUILD))/mutants
MUTANT_THREADS ?= 4
MUTANT_BUDGET_S ?= 900
MUTANT_PROVEN := buffer_cap
MUTANT_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MUTANT_SRAM_LIB := $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
MUTANT_SRAM_LEF := $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef

.PHONY: mutant-proofs mutant-proof-bad

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROVEN))

# Exit 1 (a difference) is the only expected result: a frame register without its reset shows at
# frame_data, so a run that ends otherwise means the proof cannot see a lost reset.
mutant-proof-bad:
	@status=0; $(MAKE) --no-print-directory mutant-proof-bad_frame_reset || status=$$?; \
	  verdict=$$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(MUTANT_DIR)/bad_frame_reset/run.log | tail -n 1); \
	  echo "bad_frame_reset: $$verdict"; \
	  case "$$verdict" in *"(exit 1)") echo "the proof failed the lost frame reset as it should";; \
	    *) echo "the proof did not find the lost frame reset"; exit 1;; esac

# eqcheck refuses links and inputs in its working folder, so each job runs in the real folder
# behind build/ with its inputs in in/.
mutant-proof-%: tests/cases/mutant_%.patch $(MUTANT_SRAM_LIB) $(MUTANT_SRAM_LEF)
	test -d "$(realpath $(BUILD))"
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/in $(MUTANT_DIR)/$*/synth
	cp -r rtl $(MUTANT_DIR)/$*/rtl
	cd $(MUTANT_DIR)/$* && patch -p1 < $(abspath $<)

	gatesyn tools/synth.tcl $(S) $(MUTANT_THREADS) $(MUTANT_DIR)/$*/synth $(VIEWS_DIR) \
	  $(addprefix $(MUTANT_DIR)/$*/,$(RTL_FILES)) > $(MUTANT_DIR)/$*/synth/synth.log 2>&1 \
	  || { tail -n 20 $(MUTANT_DIR)/$*/synth/synth.log; exit 1; }
	gatesyn ref --top cordelia_tcc -G S=$(S) --lib $(MUTANT_CELL_LIB) --lib $(MUTANT_SRAM_LIB) \
	  --findings $(MUTANT_DIR)/$*/in/ref.findings -o $(MUTANT_DIR)/$*/in/ref.v $(RTL_FILES) \
	  > $(MUTANT_DIR)/$*/ref.log 2>&1 || { tail -n 20 $(MUTANT_DIR)/$*/ref.log; exit 1; }

	cp $(MUTANT_DIR)/$*/synth/cordelia_tcc.v $(MUTANT_DIR)/$*/in/netlist.v
	cp -r $(MUTANT_DIR)/$*/synth/stages $(MUTANT_DIR)/$*/in/stages
	cp $(MUTANT_CELL_LIB) $(MUTANT_DIR)/$*/in/cells.lib
	cp $(MUTANT_SRAM_LIB) $(MUTANT_DIR)/$*/in/sram.lib

# Both designs start from the two resets held together, and every input, test_mode and scan_en
# among them, stays free afterwards.
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'cordelia_tcc'"; \
	  echo "verilog_design2_top: 'cordelia_tcc'"; \
	  echo "liberty_files: ['in/cells.lib', 'in/sram.lib']"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_core_n: 0, rst_ring_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_ring', 'clk_scan']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "trace_vcd: 'difference.vcd'"; } > $(MUTANT_DIR)/$*/job.yaml

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget, 3 and up a refusal.
	cd $(MUTANT_DIR)/$* && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Found difference|Verdict' run.log | tail -n 3; \
	  echo "$*: eqcheck exit $$status"; exit $$status
