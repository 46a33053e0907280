# PLACE AND ROUTE
# Each stage runs in laypnr with a pinned thread count. A stage reruns when the
# checksum of its inputs changes (scripts, settings, netlist, constraints and
# the previous stage's database), never on file dates alone.
PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/$(TOP).v
PNR_THREADS := 8
PNR_TOOL    := laypnr
PNR_SUMS    := $(PNR_DIR)/sums
PNR_LOGS    := $(PNR_DIR)/logs
PNR_ENV      = NETLIST=$(abspath $(PNR_NETLIST)) RESULTS_DIR=$(abspath $(PNR_DIR)) NUM_CORES=$(PNR_THREADS)
PNR_SDC     := $(wildcard constraints/*.sdc)
# Every stage sources the settings, which source the repeater plan.
FLOW_SETTINGS := flow/settings.tcl flow/repeater_plan.tcl
PNR_VIEWS   := $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib

PNR_FLOORPLAN_INPUTS := $(FLOW_SETTINGS) flow/floorplan.tcl flow/scan_replace.tcl $(PNR_NETLIST) $(PNR_VIEWS)
PNR_PDN_INPUTS       := $(FLOW_SETTINGS) flow/pdn.tcl $(PNR_DIR)/1_floorplan.odb
PNR_PLACE_INPUTS     := $(FLOW_SETTINGS) flow/place.tcl flow/reset_tree.tcl $(PNR_SDC) $(PNR_DIR)/2_pdn.odb
PNR_SCAN_INPUTS      := $(FLOW_SETTINGS) flow/scan.tcl flow/scan_stitch.tcl $(PNR_SDC) $(PNR_DIR)/3_place.odb
PNR_CTS_INPUTS       := $(FLOW_SETTINGS) flow/cts.tcl $(PNR_SDC) $(PNR_DIR)/3_scan.odb

.PHONY: floorplan pdn place scan cts check-floorplan check-floorplan-bad layout-picture pnr-force

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb
scan: $(PNR_DIR)/place.def
cts: $(PNR_DIR)/4_cts.odb

# Writes the checksum file only when the sums differ, so that its date moves
# with its content.
define pnr_checksum
	@mkdir -p $(PNR_SUMS)
	@{ echo "netlist $(abspath $(PNR_NETLIST)) threads $(PNR_THREADS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage and keeps its log and wall time.
define pnr_stage
	@mkdir -p $(PNR_LOGS)
	@start=$$(date +%s); \
	if $(PNR_ENV) $(PNR_TOOL) -no_init -threads $(PNR_THREADS) -exit flow/$(1).tcl > $(PNR_LOGS)/$(2).log 2>&1; then \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(PNR_LOGS)/$(2).time; \
	else \
	  rm -f $(PNR_DIR)/$(2).odb; \
	  echo "$(2) failed, last lines of $(PNR_LOGS)/$(2).log:"; tail -n 20 $(PNR_LOGS)/$(2).log; exit 1; \
	fi
endef

$(PNR_SUMS)/floorplan.sum: pnr-force $(PNR_NETLIST) $(PNR_VIEWS)
	$(call pnr_checksum,$(PNR_FLOORPLAN_INPUTS))

$(PNR_SUMS)/pdn.sum: pnr-force $(PNR_DIR)/1_floorplan.odb
	$(call pnr_checksum,$(PNR_PDN_INPUTS))

$(PNR_SUMS)/place.sum: pnr-force $(PNR_DIR)/2_pdn.odb
	$(call pnr_checksum,$(PNR_PLACE_INPUTS))

$(PNR_SUMS)/scan.sum: pnr-force $(PNR_DIR)/3_place.odb
	$(call pnr_checksum,$(PNR_SCAN_INPUTS))

$(PNR_SUMS)/cts.sum: pnr-force $(PNR_DIR)/3_scan.odb
	$(call pnr_checksum,$(PNR_CTS_INPUTS))

$(PNR_DIR)/1_floorplan.odb: $(PNR_SUMS)/floorplan.sum
	$(call pnr_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_pdn.odb: $(PNR_SUMS)/pdn.sum
	$(call pnr_stage,pdn,2_pdn)

$(PNR_DIR)/3_place.odb: $(PNR_SUMS)/place.sum
	$(call pnr_stage,place,3_place)
	@grep -h "^long nets\|^reset tree\|^placement density\|^global route overflow\|^timing \|^fanout tree" $(PNR_LOGS)/3_place.log

# The scan stage also writes place.def, the stitched placement that the
# floorplan check and the early sign-off read.
$(PNR_DIR)/3_scan.odb: $(PNR_SUMS)/scan.sum
	$(call pnr_stage,scan,3_scan)
	@grep -h "^long nets\|^scan chains\|^timing " $(PNR_LOGS)/3_scan.log

$(PNR_DIR)/place.def: $(PNR_DIR)/3_scan.odb
	@test -f $@ || cp $(PNR_DIR)/3_scan.def $@

$(PNR_DIR)/4_cts.odb: $(PNR_SUMS)/cts.sum
	$(call pnr_stage,cts,4_cts)
	@grep -h "^long nets\|^pad \|^leaf target\|^clock \|^tap \|^global route overflow\|^timing " $(PNR_LOGS)/4_cts.log
	@python3 scripts/overflow_classes.py --def $(PNR_DIR)/4_cts.def --report $(PNR_DIR)/reports/cts_congestion.rpt \
	  --stage cts > $(PNR_LOGS)/4_cts_overflow.log 2>&1 || { cat $(PNR_LOGS)/4_cts_overflow.log; rm -f $@; exit 1; }
	@cat $(PNR_LOGS)/4_cts_overflow.log

pnr-force:

# FLOORPLAN CHECKS
check-floorplan: $(PNR_DIR)/place.def
	@mkdir -p $(PNR_LOGS)
	@PLACED_DEF=$(abspath $(PNR_DIR)/place.def) FLOORPLAN_DEF=$(abspath $(PNR_DIR)/1_floorplan.def) \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl \
	  > $(PNR_LOGS)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)|^placed utilization|floorplan check" $(PNR_LOGS)/check_floorplan.log; \
	  if [ $$status -ne 0 ] && ! grep -q "^floorplan check" $(PNR_LOGS)/check_floorplan.log; then tail -n 20 $(PNR_LOGS)/check_floorplan.log; fi; \
	  exit $$status

# The broken copies must fail, on the bank and the pins that were changed and
# on the starting utilization of the halved core.
check-floorplan-bad: $(PNR_DIR)/place.def
	@mkdir -p $(PNR_DIR)/bad $(PNR_LOGS)
	tclsh tests/cases/bad_floorplan.tcl $(PNR_DIR)/place.def $(PNR_DIR)/bad/place.def
	tclsh tests/cases/bad_floorplan_core.tcl $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/bad/1_floorplan.def
	@if PLACED_DEF=$(abspath $(PNR_DIR)/bad/place.def) FLOORPLAN_DEF=$(abspath $(PNR_DIR)/bad/1_floorplan.def) \
	    openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl \
	    > $(PNR_LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "the check passed a floorplan with a turned bank, a moved pin, two swapped pins and half its core"; exit 1; \
	fi
	@grep -q "^FAIL bank_0: .* R180 " $(PNR_LOGS)/check_floorplan_bad.log || { echo "the turned bank was not found"; exit 1; }
	@grep -q "^FAIL pins: .*link_word\[0\] on the top edge" $(PNR_LOGS)/check_floorplan_bad.log || { echo "the moved pin was not found"; exit 1; }
	@grep -q "^FAIL pins: .*frame_data\[0\] at .* planned" $(PNR_LOGS)/check_floorplan_bad.log || { echo "the swapped pins were not found"; exit 1; }
	@grep -q "^FAIL start_utilization: .* core 2\.945 mm2" $(PNR_LOGS)/check_floorplan_bad.log || { echo "the halved core was not found"; exit 1; }
	@echo "the check failed the broken floorplan as it should:"
	@grep "^FAIL" $(PNR_LOGS)/check_floorplan_bad.log

# PICTURE
layout-picture: $(PNR_DIR)/place.def
	PLACED_DEF=$(abspath $(PNR_DIR)/place.def) QT_QPA_PLATFORM=offscreen openroad -no_init -threads 4 -exit \
	  scripts/layout_picture.tcl > $(PNR_LOGS)/layout_picture.log 2>&1
