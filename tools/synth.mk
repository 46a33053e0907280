# SYNTHESIS
S ?= 48
SYNTH_THREADS ?= 8
SYNTH_DIR := $(BUILD)/synth
VIEWS_DIR := $(BUILD)/views
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(VIEWS_DIR)/$(SRAM).lib $(VIEWS_DIR)/$(SRAM).lef

.PHONY: synth views

synth: $(SYNTH_DIR)/cordelia_tcc.v $(SYNTH_DIR)/cells.txt

views: $(SRAM_VIEWS)

# SRAM VIEWS
# The Liberty loses the 0.04 ns slew limit of the address and mask pins, which no cell meets; the
# constraints hold those pins instead. The LEF has no antenna data, so each input pin gets a gate
# area and the router protects the nets into it.
$(VIEWS_DIR)/$(SRAM).lib:
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib > $@.part
	mv $@.part $@

$(VIEWS_DIR)/$(SRAM).lef:
	mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $(SRAM_KIT)/lef/$(SRAM).lef > $@.part
	mv $@.part $@

# INPUT CHECKSUM
# The netlist follows the content of its inputs, not their dates: the sum file is rewritten only
# when a source, the script, the constraints, the views, S or the tool version changes.
SYNTH_INPUTS := design.json tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl $(RTL_FILES) $(SRAM_VIEWS)

$(SYNTH_DIR)/inputs.sha256: $(SRAM_VIEWS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) && echo "S=$(S)" && gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# NETLIST
# Each run works in a folder of its own and moves its results into place only when it passes, so
# that a failed or concurrent run never leaves a mixed set.
SYNTH_RESULTS := cordelia_tcc.v cells.txt cell_usage.txt estimate.txt registers.tsv synth.log

$(SYNTH_DIR)/cordelia_tcc.v: $(SYNTH_DIR)/inputs.sha256
	@set -e; run=$$(mktemp -d $(SYNTH_DIR)/run.XXXXXX); \
	echo "gatesyn tools/synth.tcl S=$(S) threads=$(SYNTH_THREADS) in $$run"; \
	if ! gatesyn tools/synth.tcl $(S) $(SYNTH_THREADS) $$run $(VIEWS_DIR) $(RTL_FILES) > $$run/synth.log 2>&1; then \
	  tail -n 30 $$run/synth.log; rm -rf $$run; exit 1; \
	fi; \
	grep -E '^(Warning|ERROR)' $$run/synth.log | head -n 20; \
	if grep -q -E 'sky130_fd_sc_hd__(dl[rx]|sdf|sedf)' $$run/cordelia_tcc.v; then \
	  echo "latch or scan cell in the netlist"; rm -rf $$run; exit 1; \
	fi; \
	rm -rf $(SYNTH_DIR)/stages && mv $$run/stages $(SYNTH_DIR)/stages; \
	for result in $(SYNTH_RESULTS); do mv $$run/$$result $(SYNTH_DIR)/$$result; done; \
	rmdir $$run; \
	tail -n 1 $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/cordelia_tcc.v

FORCE:
