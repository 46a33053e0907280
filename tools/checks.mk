# OWN CHECKS
# Clock arrivals, reset recovery and removal, and gating share in openroad,
# scan shift and the four-state reset run in Poppy. Every check has a target
# on a broken input from tests/cases/ that must fail, and fail for the reason
# that was built in.
CHECKS_DIR      := $(BUILD)/checks
CHECKS_THREADS  := 4
CHECKS_OPENROAD := openroad -no_init -threads $(CHECKS_THREADS) -exit
CHECKS_VIEWS    := $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
CHECKS_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHECKS_LINES    := grep -E '^(PASS|FAIL|  |clk_core|chain|scan chains|[0-9]+ )'

# The checks read the netlists and layouts as they stand and never start
# synthesis or layout stages themselves, so a missing input fails the check.
checks_need = @for file in $(1); do test -f $$file || { echo "FAIL missing $$file"; exit 1; }; done

CLOCK_DEF  ?= $(BUILD)/pnr/4_cts.def
CLOCK_SPEF ?=
# A path with % for the corner (build/pnr/cordelia_tcc.%.spef) gives each corner's session its
# own extraction, where CLOCK_SPEF gives every corner the same one.
CLOCK_SPEF_PATTERN ?=
clock_spef = $(if $(CLOCK_SPEF_PATTERN),$(subst %,$(1),$(CLOCK_SPEF_PATTERN)),$(CLOCK_SPEF))
# The reset report reads the final layout by default. For a placed DEF,
# give RESET_CLOCKS=ideal, because its clocks have no tree yet.
RESET_DEF ?= $(BUILD)/pnr/cordelia_tcc.def
RESET_SPEF ?=
RESET_SPEF_PATTERN ?=
RESET_CLOCKS ?= propagated
RESET_CORNERS := ss_100C_1v60 ff_n40C_1v95
reset_spef = $(if $(RESET_SPEF_PATTERN),$(subst %,$(1),$(RESET_SPEF_PATTERN)),$(RESET_SPEF))
RESET_BAD_SOURCE ?= $(BUILD)/pnr/3_place.def
GATED_INPUT ?= $(firstword $(wildcard $(BUILD)/pnr/cordelia_tcc.def $(BUILD)/pnr/4_cts.def) $(BUILD)/synth/cordelia_tcc.v)
SCAN_NETLIST ?= $(BUILD)/pnr/cordelia_tcc.v
RESET_X_NETLIST ?= $(BUILD)/synth/cordelia_tcc.v

.PHONY: clock-report clock-report-bad gated-share gated-share-bad scan-shift scan-shift-small \
        scan-shift-bad reset-x reset-x-bad reset-report reset-report-bad own-checks own-checks-bad

own-checks: clock-report gated-share scan-shift reset-x reset-report
own-checks-bad: clock-report-bad gated-share-bad scan-shift-small scan-shift-bad reset-x-bad reset-report-bad

# CLOCK ARRIVALS
# One openroad session a corner, because several corners in one session mix
# their clock latencies.
clock-report: $(CHECKS_VIEWS)
	$(call checks_need,$(CLOCK_DEF) $(foreach corner,$(CHECKS_CORNERS),$(call clock_spef,$(corner))))
	@mkdir -p $(CHECKS_DIR)/clock
	@failed=0; for corner in $(CHECKS_CORNERS); do \
	  CLOCK_DEF=$(abspath $(CLOCK_DEF)) CLOCK_SPEF=$(abspath $(call clock_spef,$$corner)) CORNER=$$corner \
	    $(CHECKS_OPENROAD) scripts/clock_report.tcl > $(CHECKS_DIR)/clock/$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  $(CHECKS_LINES) $(CHECKS_DIR)/clock/$$corner.log || tail -n 20 $(CHECKS_DIR)/clock/$$corner.log; \
	done; \
	echo "clock report: $$failed of $(words $(CHECKS_CORNERS)) corners failed"; [ $$failed -eq 0 ]

# The broken copy has u_gate_fe0 behind two delay cells, and a flip-flop, a
# clone of u_gate_fe1 and the root mux's test input each behind an inverter.
# The polarity verdict must count each of the three once, beside the clone's
# own sinks, and name each of them.
clock-report-bad: $(CHECKS_VIEWS)
	$(call checks_need,$(CLOCK_DEF))
	@mkdir -p $(CHECKS_DIR)/bad
	SOURCE_DEF=$(abspath $(CLOCK_DEF)) BAD_DEF=$(abspath $(CHECKS_DIR)/bad/clock.def) \
	  $(CHECKS_OPENROAD) tests/cases/bad_clock_tree.tcl > $(CHECKS_DIR)/bad/clock_make.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/bad/clock_make.log; exit 1; }
	@if CLOCK_DEF=$(abspath $(CHECKS_DIR)/bad/clock.def) CORNER=ss_100C_1v60 \
	    $(CHECKS_OPENROAD) scripts/clock_report.tcl > $(CHECKS_DIR)/bad/clock.log 2>&1; then \
	  echo "the clock report passed a tree with two delay cells before u_gate_fe0 and an inverted flip-flop, gate clone and test input"; exit 1; \
	fi
	@grep -q "^FAIL gate_spread " $(CHECKS_DIR)/bad/clock.log || { tail -n 20 $(CHECKS_DIR)/bad/clock.log; echo "the gate spread was not found"; exit 1; }
	@set -- $$(sed -nE 's/^FAIL polarity [^:]*: ([0-9]+) sinks, ([0-9]+) gate clones and ([0-9]+) test inputs behind an odd number of inverters, ([0-9]+) of the sinks below an inverted gate clone$$/\1 \2 \3 \4/p' \
	    $(CHECKS_DIR)/bad/clock.log); \
	  if [ $$# -ne 4 ] || [ $$(($$1 - $$4)) -ne 1 ] || [ $$2 -ne 1 ] || [ $$3 -ne 1 ]; then \
	    grep "^FAIL polarity" $(CHECKS_DIR)/bad/clock.log || tail -n 20 $(CHECKS_DIR)/bad/clock.log; \
	    echo "the polarity verdict does not count one flip-flop, one gate clone and one test input"; exit 1; \
	  fi
	@[ $$(grep -cE '^bad_clock_tree: inverted (flip-flop|clone|test input) ' $(CHECKS_DIR)/bad/clock_make.log) -eq 3 ] \
	  || { echo "the broken copy does not list its three inverted pins"; exit 1; }
	@sed -nE 's/^bad_clock_tree: inverted (flip-flop|clone|test input) //p' $(CHECKS_DIR)/bad/clock_make.log | while read -r pin; do \
	  grep -qxF "  inverted clock at $$pin" $(CHECKS_DIR)/bad/clock.log || { echo "the inverted $$pin is not named"; exit 1; }; \
	done
	@awk '$$1 == "fe0" && $$NF + 0 > 200 { found = 1 } END { exit !found }' $(CHECKS_DIR)/bad/clock.log \
	  || { echo "u_gate_fe0 is not the late gate"; exit 1; }
	@echo "the clock report failed the delayed gate and the inverted flip-flop, gate clone and test input as it should:"
	@grep -h "^bad_clock_tree: inverted" $(CHECKS_DIR)/bad/clock_make.log
	@grep -E "^FAIL|^  fe0 |^  inverted clock|^  and " $(CHECKS_DIR)/bad/clock.log

# RESET RECOVERY AND REMOVAL
# Recovery at ss and removal at ff by region, one openroad session a corner.
reset-report: $(CHECKS_VIEWS)
	$(call checks_need,$(RESET_DEF) $(foreach corner,$(RESET_CORNERS),$(call reset_spef,$(corner))))
	@mkdir -p $(CHECKS_DIR)/reset
	@failed=0; for corner in $(RESET_CORNERS); do \
	  RESET_DEF=$(abspath $(RESET_DEF)) RESET_SPEF=$(abspath $(call reset_spef,$$corner)) CORNER=$$corner \
	  RESET_CLOCKS=$(RESET_CLOCKS) $(CHECKS_OPENROAD) scripts/reset_report.tcl > $(CHECKS_DIR)/reset/$$corner.log 2>&1 \
	    || failed=$$((failed + 1)); \
	  grep -E '^(PASS|FAIL|reset|  )' $(CHECKS_DIR)/reset/$$corner.log || tail -n 20 $(CHECKS_DIR)/reset/$$corner.log; \
	done; \
	echo "reset report: $$failed of $(words $(RESET_CORNERS)) corners failed"; [ $$failed -eq 0 ]

# The broken copy has the buffer above the first reset pin of g_group[1] cut
# from its driver, so exactly that region must fail, on its untimed pins.
reset-report-bad: $(CHECKS_VIEWS)
	$(call checks_need,$(RESET_BAD_SOURCE))
	@mkdir -p $(CHECKS_DIR)/bad
	SOURCE_DEF=$(abspath $(RESET_BAD_SOURCE)) BAD_DEF=$(abspath $(CHECKS_DIR)/bad/reset.def) \
	  $(CHECKS_OPENROAD) tests/cases/bad_reset_tree.tcl > $(CHECKS_DIR)/bad/reset_make.log 2>&1 \
	  || { tail -n 20 $(CHECKS_DIR)/bad/reset_make.log; exit 1; }
	@if RESET_DEF=$(abspath $(CHECKS_DIR)/bad/reset.def) RESET_CLOCKS=ideal CORNER=ss_100C_1v60 \
	    $(CHECKS_OPENROAD) scripts/reset_report.tcl > $(CHECKS_DIR)/bad/reset.log 2>&1; then \
	  echo "the reset report passed a layout with a reset buffer cut from its driver"; exit 1; \
	fi
	@grep -q '^FAIL recovery g_group\[1\] .* have no recovery check' $(CHECKS_DIR)/bad/reset.log \
	  || { tail -n 20 $(CHECKS_DIR)/bad/reset.log; echo "the cut buffer was not found"; exit 1; }
	@if [ $$(grep -c '^FAIL' $(CHECKS_DIR)/bad/reset.log) -ne 1 ]; then \
	  grep '^FAIL' $(CHECKS_DIR)/bad/reset.log; echo "regions other than g_group[1] failed"; exit 1; \
	fi
	@echo "the reset report failed the cut buffer as it should:"
	@grep -h '^bad_reset_tree' $(CHECKS_DIR)/bad/reset_make.log
	@grep '^FAIL' $(CHECKS_DIR)/bad/reset.log | cut -c 1-160

# GATED SHARE
gated-share: $(CHECKS_VIEWS)
	$(call checks_need,$(GATED_INPUT))
	@mkdir -p $(CHECKS_DIR)
	@GATED_INPUT=$(abspath $(GATED_INPUT)) $(CHECKS_OPENROAD) scripts/gated_share.tcl > $(CHECKS_DIR)/gated_share.log 2>&1; \
	  status=$$?; $(CHECKS_LINES) $(CHECKS_DIR)/gated_share.log || tail -n 20 $(CHECKS_DIR)/gated_share.log; exit $$status

gated-share-bad: $(CHECKS_VIEWS)
	@mkdir -p $(CHECKS_DIR)/bad
	@if GATED_INPUT=$(abspath tests/cases/gated_share_low.v) $(CHECKS_OPENROAD) scripts/gated_share.tcl \
	    > $(CHECKS_DIR)/bad/gated_share.log 2>&1; then \
	  echo "the gating check passed a tree with three of seven flip-flops gated"; exit 1; \
	fi
	@grep -q "^FAIL gated_share: 3 of 7 " $(CHECKS_DIR)/bad/gated_share.log || { tail -n 20 $(CHECKS_DIR)/bad/gated_share.log; exit 1; }
	@echo "the gating check failed the low share as it should:"
	@grep "^FAIL" $(CHECKS_DIR)/bad/gated_share.log

# SIMULATION MODELS
# The kit's SRAM model prints every access; the run-time copy is quiet.
CHECKS_CELLS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECKS_SRAM   := $(CHECKS_DIR)/models/sram.v
CHECKS_MODELS := $(CHECKS_CELLS)/primitives.v $(CHECKS_CELLS)/sky130_fd_sc_hd.v
# The kit's flip-flop and latch models get 1 ns from clock to output, while
# the combinational cells stay at zero delay. Otherwise a flip-flop whose clock
# passes more tree cells than its neighbour's races the data between them.
CHECKS_POPPY  := poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --cache $(CHECKS_DIR)/cache \
                 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --seed 1

$(CHECKS_SRAM): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@.part
	mv $@.part $@

# SCAN SHIFT
# $(1) netlist, $(2) run folder. The chains are traced from the netlist, then
# shifted in Poppy; a run passes on exit 0 with its PASS line.
define scan_shift_run
	@mkdir -p $(2)
	@SCAN_NETLIST=$(abspath $(1)) SCAN_CHAINS=$(abspath $(2))/chains.txt \
	  $(CHECKS_OPENROAD) scripts/scan_chains.tcl > $(2)/chains.log 2>&1; status=$$?; \
	  $(CHECKS_LINES) $(2)/chains.log || tail -n 20 $(2)/chains.log; exit $$status
	@$(CHECKS_POPPY) tests/scan_shift_tb.sv $(1) $(CHECKS_SRAM) $(CHECKS_MODELS) --top scan_shift_tb \
	  +chains=$(2)/chains.txt > $(2)/shift.log 2>&1; status=$$?; \
	  grep -E '^(PASS|ERROR|SCAN SHIFT)' $(2)/shift.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(2)/shift.log || { tail -n 5 $(2)/shift.log; exit 1; }
endef

scan-shift: $(CHECKS_SRAM) $(CHECKS_VIEWS)
	$(call checks_need,$(SCAN_NETLIST))
	$(call scan_shift_run,$(SCAN_NETLIST),$(CHECKS_DIR)/scan)

scan-shift-small: $(CHECKS_SRAM) $(CHECKS_VIEWS)
	$(call scan_shift_run,tests/cases/scan_small.v,$(CHECKS_DIR)/scan_small)

# Region B of the broken case has its gate's scan enable tied low, so exactly
# the four chains through region B must fail.
scan-shift-bad: $(CHECKS_SRAM) $(CHECKS_VIEWS)
	@if $(MAKE) --no-print-directory scan-shift-bad-run > $(CHECKS_DIR)/scan_bad.log 2>&1; then \
	  echo "the shift check passed a region whose gate stays closed in shift"; exit 1; \
	fi
	@failing=$$(grep -oE '^ERROR: .*chain [0-9]+' $(CHECKS_DIR)/scan_bad.log | grep -oE '[0-9]+$$' | sort -n | tr '\n' ' '); \
	  if [ "$$failing" != "1 6 9 12 " ]; then cat $(CHECKS_DIR)/scan_bad.log; echo "failing chains: $$failing, expected 1 6 9 12"; exit 1; fi
	@echo "the shift check failed the closed gate as it should:"
	@grep -E '^ERROR|^SCAN SHIFT' $(CHECKS_DIR)/scan_bad.log | uniq

.PHONY: scan-shift-bad-run
scan-shift-bad-run:
	$(call scan_shift_run,tests/cases/scan_bad_gate.v,$(CHECKS_DIR)/scan_bad)

# FOUR-STATE RESET
reset-x: $(CHECKS_SRAM)
	$(call checks_need,$(RESET_X_NETLIST))
	@mkdir -p $(CHECKS_DIR)/reset_x
	@$(CHECKS_POPPY) tests/reset_x_tb.sv $(RESET_X_NETLIST) $(CHECKS_SRAM) $(CHECKS_MODELS) --top reset_x_tb \
	  > $(CHECKS_DIR)/reset_x/run.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|RESET X|frame strobes)' $(CHECKS_DIR)/reset_x/run.log; \
	  [ $$status -eq 0 ] && grep -q '^RESET X PASS' $(CHECKS_DIR)/reset_x/run.log || { tail -n 5 $(CHECKS_DIR)/reset_x/run.log; exit 1; }

reset-x-bad: $(CHECKS_SRAM)
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(CHECKS_POPPY) tests/reset_x_tb.sv tests/cases/reset_x_bad.v $(CHECKS_MODELS) --top reset_x_tb \
	    > $(CHECKS_DIR)/bad/reset_x.log 2>&1; then \
	  echo "the reset run passed a frame strobe from a flip-flop without reset"; exit 1; \
	fi
	@grep -q '^ERROR: .*frame_strobe unknown' $(CHECKS_DIR)/bad/reset_x.log || { tail -n 20 $(CHECKS_DIR)/bad/reset_x.log; exit 1; }
	@echo "the reset run failed the unknown frame strobe as it should:"
	@grep -E '^ERROR' $(CHECKS_DIR)/bad/reset_x.log | head -n 3
	@grep -E '^RESET X' $(CHECKS_DIR)/bad/reset_x.log
