# HAND-OFF
# Collects the final views of a layout with their checksums, and writes the
# trunk tap arrivals and the pin tables for the neighbouring blocks. Like the
# checks it never starts a layout stage, so a missing view fails the target.
# HANDOFF_INPUT is the folder of the final views, HANDOFF_MACROS that of the
# SRAM run-time views they were built with.
HANDOFF_INPUT   ?= $(BUILD)/pnr
HANDOFF_MACROS  ?= $(BUILD)/views
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_DEF     ?= $(HANDOFF_INPUT)/$(TOP).def
HANDOFF_PIN_DEF ?= $(HANDOFF_DEF)
HANDOFF_VIEWS    = $(TOP).gds $(TOP).lef $(TOP).v \
                   $(foreach corner,$(ROUTE_CORNERS),$(TOP).$(corner).lib) \
                   $(foreach corner,$(ROUTE_CORNERS),$(TOP).$(corner).spef) \
                   $(foreach mode,$(ROUTE_MODES),$(TOP).$(mode).sdc)
HANDOFF_SRAM    := $(HANDOFF_MACROS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(HANDOFF_MACROS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
HANDOFF_ENV      = VIEWS_DIR=$(abspath $(HANDOFF_MACROS))
HANDOFF_SS_SPEF := $(HANDOFF_INPUT)/$(TOP).ss_100C_1v60.spef

.PHONY: handoff handoff-views handoff-taps handoff-pins handoff-bad
.NOTPARALLEL: handoff

handoff: handoff-views handoff-taps handoff-pins

# VIEWS
handoff-views:
	$(call checks_need,$(addprefix $(HANDOFF_INPUT)/,$(HANDOFF_VIEWS)))
	@rm -rf $(HANDOFF_DIR)/views
	@mkdir -p $(HANDOFF_DIR)/views
	@cp -p $(addprefix $(HANDOFF_INPUT)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/views/
	@printf '%s\n' \
	  "Liberty views of $(TOP)" \
	  "" \
	  "The Liberty views $(TOP).CORNER.lib (ss_100C_1v60, tt_025C_1v80 and" \
	  "ff_n40C_1v95) are timing models of the functional mode, written from the" \
	  "routed layout and the parasitics extracted at each corner." \
	  "" \
	  "The twelve SRAM banks (sky130_sram_1kbyte_1rw1r_32x256_8) have a Liberty view for" \
	  "the typical corner only, which stands in at all three corners. The SRAM timing" \
	  "inside these views (clock to read data, setup and hold at the address, data and" \
	  "mask pins) therefore rests on typical-corner figures, so every path through an" \
	  "SRAM is an estimate in the ss_100C_1v60 and ff_n40C_1v95 views." \
	  > $(HANDOFF_DIR)/views/README.txt
	@cd $(HANDOFF_DIR)/views && { \
	  printf '%-32s %12s  %s\n' file bytes sha256; \
	  for file in $(HANDOFF_VIEWS) README.txt; do \
	    printf '%-32s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	  done; } > FILES.txt.part && mv FILES.txt.part FILES.txt
	@echo "hand-off views: $(words $(HANDOFF_VIEWS)) files from $(HANDOFF_INPUT) in $(HANDOFF_DIR)/views"

# TRUNK TAPS
# One openroad session a corner, as for the clock report.
handoff-taps:
	$(call checks_need,$(HANDOFF_DEF) $(foreach corner,$(ROUTE_CORNERS),$(HANDOFF_INPUT)/$(TOP).$(corner).spef) $(HANDOFF_SRAM))
	@mkdir -p $(HANDOFF_DIR)/trunk_taps
	@failed=0; for corner in $(ROUTE_CORNERS); do \
	  start=$$(date +%s); \
	  $(HANDOFF_ENV) TAP_DEF=$(abspath $(HANDOFF_DEF)) TAP_SPEF=$(abspath $(HANDOFF_INPUT)/$(TOP).$$corner.spef) \
	    TAP_TABLE=$(abspath $(HANDOFF_DIR)/trunk_taps/$$corner.txt) CORNER=$$corner \
	    $(CHECKS_OPENROAD) scripts/tap_report.tcl > $(HANDOFF_DIR)/trunk_taps/$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  grep -E '^(PASS|FAIL|  regional gate clones|  all gates|  inverted clock)' $(HANDOFF_DIR)/trunk_taps/$$corner.log \
	    || tail -n 20 $(HANDOFF_DIR)/trunk_taps/$$corner.log; \
	  echo "trunk taps $$corner: $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "trunk taps: $$failed of $(words $(ROUTE_CORNERS)) corners failed"; [ $$failed -eq 0 ]

# PIN ORDERS
handoff-pins:
	$(call checks_need,$(HANDOFF_PIN_DEF) $(HANDOFF_SRAM))
	@mkdir -p $(HANDOFF_DIR)/pins
	@$(HANDOFF_ENV) PINS_DEF=$(abspath $(HANDOFF_PIN_DEF)) PINS_OUT=$(abspath $(HANDOFF_DIR)/pins) \
	  $(CHECKS_OPENROAD) scripts/pin_orders.tcl > $(HANDOFF_DIR)/pins/pin_orders.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|south|north|west)' $(HANDOFF_DIR)/pins/pin_orders.log || tail -n 20 $(HANDOFF_DIR)/pins/pin_orders.log; \
	  grep -E '^  ' $(HANDOFF_DIR)/pins/pin_orders.log | head -n 10; exit $$status

# BROKEN INPUTS
# The tap report gets u_gate_fe0 behind two delay cells, which the ss
# parasitics do not cover, and a clone of u_gate_fe1 and the root mux's test
# input each behind an inverter (with a flip-flop, which is the clock
# report's). The pin tables get link_word[0] moved to the north edge and
# frame_data[0] and frame_data[1] swapped.
handoff-bad:
	$(call checks_need,$(HANDOFF_DEF) $(HANDOFF_SS_SPEF) $(HANDOFF_PIN_DEF) $(HANDOFF_SRAM))
	@mkdir -p $(HANDOFF_DIR)/bad
	@$(HANDOFF_ENV) SOURCE_DEF=$(abspath $(HANDOFF_DEF)) BAD_DEF=$(abspath $(HANDOFF_DIR)/bad/taps.def) \
	  $(CHECKS_OPENROAD) tests/cases/bad_clock_tree.tcl > $(HANDOFF_DIR)/bad/taps_make.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/bad/taps_make.log; exit 1; }
	@if $(HANDOFF_ENV) TAP_DEF=$(abspath $(HANDOFF_DIR)/bad/taps.def) TAP_SPEF=$(abspath $(HANDOFF_SS_SPEF)) \
	    TAP_TABLE=$(abspath $(HANDOFF_DIR)/bad/taps.txt) CORNER=ss_100C_1v60 \
	    $(CHECKS_OPENROAD) scripts/tap_report.tcl > $(HANDOFF_DIR)/bad/taps.log 2>&1; then \
	  echo "the tap report passed a trunk with two delay cells before u_gate_fe0 and an inverted gate clone and test input"; exit 1; \
	fi
	@grep -q "^FAIL gate_spread " $(HANDOFF_DIR)/bad/taps.log || { tail -n 20 $(HANDOFF_DIR)/bad/taps.log; echo "the gate spread was not found"; exit 1; }
	@awk '$$2 == "regional" && $$3 ~ /u_gate_fe0/ && $$NF + 0 > 200 { found = 1 } END { exit !found }' $(HANDOFF_DIR)/bad/taps.log \
	  || { echo "u_gate_fe0 is not the late gate"; exit 1; }
	@grep -q "^FAIL polarity [^:]*: 1 gate clones and 1 test inputs behind" $(HANDOFF_DIR)/bad/taps.log \
	  || { grep "^FAIL polarity" $(HANDOFF_DIR)/bad/taps.log || tail -n 20 $(HANDOFF_DIR)/bad/taps.log; \
	       echo "the tap report's polarity verdict does not count one gate clone and one test input"; exit 1; }
	@[ $$(grep -cE '^bad_clock_tree: inverted (clone|test input) ' $(HANDOFF_DIR)/bad/taps_make.log) -eq 2 ] \
	  || { echo "the broken copy does not list its inverted clone and test input"; exit 1; }
	@sed -nE 's/^bad_clock_tree: inverted (clone|test input) //p' $(HANDOFF_DIR)/bad/taps_make.log | while read -r pin; do \
	  grep -qxF "  inverted clock at $$pin" $(HANDOFF_DIR)/bad/taps.log || { echo "the inverted $$pin is not named"; exit 1; }; \
	done
	@echo "the tap report failed the delayed gate and the inverted gate clone and test input as it should:"
	@grep -E "^FAIL|u_gate_fe0" $(HANDOFF_DIR)/bad/taps.log | awk '$$NF + 0 > 200 || /^FAIL/'
	@grep "^  inverted clock at" $(HANDOFF_DIR)/bad/taps.log
	tclsh tests/cases/bad_floorplan.tcl $(HANDOFF_PIN_DEF) $(HANDOFF_DIR)/bad/pins.def
	@if $(HANDOFF_ENV) PINS_DEF=$(abspath $(HANDOFF_DIR)/bad/pins.def) PINS_OUT=$(abspath $(HANDOFF_DIR)/bad/pins) \
	    $(CHECKS_OPENROAD) scripts/pin_orders.tcl > $(HANDOFF_DIR)/bad/pins.log 2>&1; then \
	  echo "the pin tables passed a moved pin and two swapped pins"; exit 1; \
	fi
	@grep -q '^FAIL pin_plan: ' $(HANDOFF_DIR)/bad/pins.log || { tail -n 20 $(HANDOFF_DIR)/bad/pins.log; echo "the pin plan verdict was not found"; exit 1; }
	@grep -q '^  link_word\[0\] on the north edge, planned south$$' $(HANDOFF_DIR)/bad/pins.log || { echo "the moved pin was not found"; exit 1; }
	@for pin in 0 1; do grep -q "^  frame_data\[$$pin\] at .* planned" $(HANDOFF_DIR)/bad/pins.log || { echo "frame_data[$$pin] was not found off its place"; exit 1; }; done
	@echo "the pin tables failed the moved and swapped pins as they should:"
	@grep -E '^FAIL|^  (link_word\[0\]|frame_data\[[01]\]) ' $(HANDOFF_DIR)/bad/pins.log
