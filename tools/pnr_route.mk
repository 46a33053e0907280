# ROUTING AND FINAL VIEWS
# Routing reads the clock tree stage of PNR_DIR, and the final stage writes the
# hand-off views beside it. As with the earlier stages, a stage reruns when the
# checksum of its inputs changes, not on file dates.
PNR_DIR        ?= $(BUILD)/pnr
ROUTE_THREADS  := $(PNR_THREADS)
ROUTE_TOOL     := laypnr
ROUTE_SUMS     := $(PNR_DIR)/sums
ROUTE_LOGS     := $(PNR_DIR)/logs
ROUTE_ENV       = RESULTS_DIR=$(abspath $(PNR_DIR)) NUM_CORES=$(ROUTE_THREADS)
ROUTE_SDC      := $(wildcard constraints/*.sdc)
ROUTE_VIEWS    := $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib
ROUTE_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ROUTE_MODES    := func shift

ROUTE_INPUTS := $(FLOW_SETTINGS) flow/route.tcl $(ROUTE_SDC) /opt/signoff/sdc.tcl $(ROUTE_VIEWS) $(PNR_DIR)/4_cts.odb
BALANCE_INPUTS := $(FLOW_SETTINGS) flow/clock_balance.tcl flow/balance_settings.tcl flow/extract.tcl $(ROUTE_SDC) /opt/signoff/sdc.tcl $(ROUTE_VIEWS) $(PNR_DIR)/5_route.odb
ECO_INPUTS   := $(FLOW_SETTINGS) flow/eco.tcl flow/eco_judge.tcl flow/eco_paths.tcl flow/extract.tcl flow/antenna_check.tcl scripts/eco_select.tcl tools/eco_rounds.sh $(ROUTE_SDC) /opt/signoff/sdc.tcl $(ROUTE_VIEWS) $(PNR_DIR)/5_balance.odb
FINAL_INPUTS := $(FLOW_SETTINGS) flow/final.tcl flow/extract.tcl flow/merge_gds.py $(ROUTE_SDC) /opt/signoff/sdc.tcl $(ROUTE_VIEWS) $(PNR_DIR)/5_eco.odb

# EXTRACTION
# laypnr's own extraction read the clock trunk nets of run 17 10 to 20% lighter
# than sign-off's OpenRCX, and setup 0.23 ns better (runs/r12_flow_signoff_gap.rst).
# The ECO rounds and the final views therefore read parasitics that OpenROAD
# extracts from each layout's DEF, one single-threaded session a corner, the
# corners side by side.
EXTRACT_TOOL := openroad
FINAL_SPEF    = $(foreach corner,$(ROUTE_CORNERS),$(corner)=$(abspath $(PNR_DIR))/$(TOP).$(corner).spef)

# GDS MERGE
SC_GDS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
GDS_LAYERS   := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
GDS_LEFS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
                $(abspath $(BUILD)/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef)

FINAL_FILES := $(PNR_DIR)/6_final.odb $(PNR_DIR)/$(TOP).def $(PNR_DIR)/$(TOP).v $(PNR_DIR)/$(TOP).lef \
               $(foreach mode,$(ROUTE_MODES),$(PNR_DIR)/$(TOP).$(mode).sdc) \
               $(foreach corner,$(ROUTE_CORNERS),$(PNR_DIR)/$(TOP).$(corner).spef $(PNR_DIR)/$(TOP).$(corner).lib) \
               $(PNR_DIR)/$(TOP).gds

.PHONY: route balance balance-bad eco eco-bad final

route: $(PNR_DIR)/5_route.odb
balance: $(PNR_DIR)/5_balance.odb
eco: $(PNR_DIR)/5_eco.odb
final: $(PNR_DIR)/$(TOP).gds

define route_checksum
	@mkdir -p $(ROUTE_SUMS)
	@{ echo "threads $(ROUTE_THREADS)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one session with the given environment, keeps its log and wall time,
# and removes the stage's results when it fails.
define route_session
	@mkdir -p $(ROUTE_LOGS)
	@start=$$(date +%s); \
	if $(ROUTE_ENV) $(2) $(ROUTE_TOOL) -no_init -threads $(ROUTE_THREADS) -exit flow/$(1).tcl > $(ROUTE_LOGS)/$(3).log 2>&1; then \
	  echo "$(3): $$(( $$(date +%s) - start )) s" | tee $(ROUTE_LOGS)/$(3).time; \
	else \
	  rm -f $(4); \
	  echo "$(3) failed, last lines of $(ROUTE_LOGS)/$(3).log:"; tail -n 20 $(ROUTE_LOGS)/$(3).log; exit 1; \
	fi
endef

# Extracts the DEF of stage $(1) at each RC=SPEF pair of $(3) in sessions that
# run side by side, and logs them as $(2)_RC.
define route_extract
	@mkdir -p $(ROUTE_LOGS)
	@start=$$(date +%s); pids=""; \
	for pair in $(3); do \
	  EXTRACT_DEF=$(abspath $(PNR_DIR))/$(1).def EXTRACT_RC=$${pair%%=*} EXTRACT_SPEF=$${pair#*=} \
	    $(EXTRACT_TOOL) -no_init -threads 1 -exit flow/extract.tcl > $(ROUTE_LOGS)/$(2)_$${pair%%=*}.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then \
	  for pair in $(3); do rm -f $${pair#*=}; done; \
	  echo "$(2) failed, last lines of its logs:"; tail -n 5 $(ROUTE_LOGS)/$(2)_*.log; exit 1; \
	fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(ROUTE_LOGS)/$(2).time
endef

$(ROUTE_SUMS)/route.sum: pnr-force $(PNR_DIR)/4_cts.odb $(ROUTE_VIEWS)
	$(call route_checksum,$(ROUTE_INPUTS))

$(ROUTE_SUMS)/balance.sum: pnr-force $(PNR_DIR)/5_route.odb $(ROUTE_VIEWS)
	$(call route_checksum,$(BALANCE_INPUTS))

$(ROUTE_SUMS)/eco.sum: pnr-force $(PNR_DIR)/5_balance.odb $(ROUTE_VIEWS)
	$(call route_checksum,$(ECO_INPUTS))

$(ROUTE_SUMS)/final.sum: pnr-force $(PNR_DIR)/5_eco.odb $(ROUTE_VIEWS)
	$(call route_checksum,$(FINAL_INPUTS))

# ROUTE
$(PNR_DIR)/5_route.odb: $(ROUTE_SUMS)/route.sum
	$(call route_session,route,,5_route,$(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.def)
	@grep -h "^global route overflow\|^antenna\|^detailed route violations\|^wiring faults\|^timing " $(ROUTE_LOGS)/5_route.log

# CLOCK BALANCE ON THE ROUTED LAYOUT
# The leaf cells are brought together on the extraction of the routed layout,
# and the nets that changed are routed again.
$(PNR_DIR)/5_balance.odb: $(ROUTE_SUMS)/balance.sum
	$(call route_session,clock_balance,,5_balance,$(PNR_DIR)/5_balance.odb $(PNR_DIR)/5_balance.def)
	@grep -h "^balance " $(ROUTE_LOGS)/5_balance.log

# The stage must stop where the router leaves violations: here the routed
# layout with a met1 obstruction over one leaf cell.
BALANCE_BAD_DIR := $(PNR_DIR)/balance_bad

balance-bad: $(PNR_DIR)/5_route.odb $(ROUTE_VIEWS)
	@mkdir -p $(BALANCE_BAD_DIR) $(ROUTE_LOGS)
	@SOURCE_ODB=$(abspath $(PNR_DIR)/5_route.odb) BAD_ODB=$(abspath $(BALANCE_BAD_DIR)/5_route.odb) \
	  $(ROUTE_TOOL) -no_init -exit tests/cases/bad_balance_route.tcl > $(ROUTE_LOGS)/balance_bad_make.log 2>&1 \
	  || { tail -n 20 $(ROUTE_LOGS)/balance_bad_make.log; exit 1; }
	@if RESULTS_DIR=$(abspath $(BALANCE_BAD_DIR)) NUM_CORES=$(ROUTE_THREADS) $(ROUTE_TOOL) -no_init -threads $(ROUTE_THREADS) \
	    -exit flow/clock_balance.tcl > $(ROUTE_LOGS)/balance_bad.log 2>&1; then \
	  echo "the clock balance passed a layout with an obstruction over a leaf cell"; exit 1; \
	fi
	@rm -f $(BALANCE_BAD_DIR)/5_route.odb $(BALANCE_BAD_DIR)/balance_max.spef
	@grep -q "^balance route: [1-9][0-9]* detailed route violations" $(ROUTE_LOGS)/balance_bad.log \
	  || { tail -n 20 $(ROUTE_LOGS)/balance_bad.log; echo "the router's violations were not found"; exit 1; }
	@echo "the clock balance stopped on the router's violations as it should:"
	@grep -h "^balance route\|^Error" $(ROUTE_LOGS)/balance_bad.log

# TIMING ECO ON THE ROUTED LAYOUT
# Guarded rounds (tools/eco_rounds.sh): each from the best layout so far, each
# kept only if the judge of its extraction finds no figure worse. A sizing
# round meets setup and hold on the routes as they are, two design rounds
# then mend slew and load, each with a sizing step of its own, and a last
# sizing round takes up what they changed.
ECO_KINDS := sizing design design sizing

$(PNR_DIR)/5_eco.odb: $(ROUTE_SUMS)/eco.sum
	@rm -f $(PNR_DIR)/5_eco_*.odb $(PNR_DIR)/5_eco_*.def $(PNR_DIR)/5_eco_*.spef
	@ECO_DIR=$(abspath $(PNR_DIR)) ECO_START=5_balance ECO_KINDS="$(ECO_KINDS)" ECO_OUT=5_eco \
	  ECO_THREADS=$(ROUTE_THREADS) bash tools/eco_rounds.sh

# The guard's bad case: one round from the ECO's result, made worse after its
# repair by tests/cases/bad_eco_round.tcl, must be reverted.
ECO_BAD_DIR := $(PNR_DIR)/eco_bad

eco-bad: $(PNR_DIR)/5_eco.odb
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	@best=$$(cat $(PNR_DIR)/5_eco.best) && for kind in odb def; do \
	  ln -s $(abspath $(PNR_DIR))/$$best.$$kind $(ECO_BAD_DIR)/bad_start.$$kind; done
	@ECO_DIR=$(abspath $(ECO_BAD_DIR)) ECO_START=bad_start ECO_KINDS=sizing ECO_OUT=bad_eco ECO_FORCE=1 \
	  ECO_AFTER_REPAIR=$(abspath tests/cases/bad_eco_round.tcl) ECO_THREADS=$(ROUTE_THREADS) \
	  bash tools/eco_rounds.sh > $(ROUTE_LOGS)/eco_bad.log 2>&1 \
	  || { tail -n 20 $(ROUTE_LOGS)/eco_bad.log; echo "the guarded ECO failed on its bad case"; exit 1; }
	@grep -q "^bad eco round: [1-9][0-9]* cells" $(ECO_BAD_DIR)/logs/bad_eco_1.log \
	  || { echo "the bad case did not shrink any cell"; exit 1; }
	@grep -q "^eco round 1 reverted" $(ROUTE_LOGS)/eco_bad.log && grep -q "^eco: 1 rounds, 0 kept, 1 reverted, result bad_start$$" $(ROUTE_LOGS)/eco_bad.log \
	  || { tail -n 20 $(ROUTE_LOGS)/eco_bad.log; echo "the guard kept a round that was made worse"; exit 1; }
	@echo "the guarded ECO reverted its bad round as it should:"
	@grep -h "^eco select\|^eco round" $(ROUTE_LOGS)/eco_bad.log
	@rm -f $(ECO_BAD_DIR)/*.odb $(ECO_BAD_DIR)/*.def $(ECO_BAD_DIR)/*.spef

# FINAL VIEWS AND GDS
# The layout, netlist, constraints, parasitics and abstract come from one
# session, and each corner's Liberty view from a session of its own.
$(PNR_DIR)/$(TOP).gds: $(ROUTE_SUMS)/final.sum
	@rm -f $(FINAL_FILES)
	$(call route_extract,5_eco,6_final_extract,$(FINAL_SPEF))
	$(call route_session,final,,6_final,$(FINAL_FILES))
	@grep -h "^timing \|^final: " $(ROUTE_LOGS)/6_final.log
	$(call route_session,final,VIEW_CORNER=ss_100C_1v60,6_final_ss_100C_1v60,$(FINAL_FILES))
	$(call route_session,final,VIEW_CORNER=tt_025C_1v80,6_final_tt_025C_1v80,$(FINAL_FILES))
	$(call route_session,final,VIEW_CORNER=ff_n40C_1v95,6_final_ff_n40C_1v95,$(FINAL_FILES))
	$(call route_session,final,VIEW_TIMING=ss_100C_1v60,6_final_timing_ss_100C_1v60,$(FINAL_FILES))
	$(call route_session,final,VIEW_TIMING=tt_025C_1v80,6_final_timing_tt_025C_1v80,$(FINAL_FILES))
	$(call route_session,final,VIEW_TIMING=ff_n40C_1v95,6_final_timing_ff_n40C_1v95,$(FINAL_FILES))
	@grep -h "^timing " $(foreach corner,$(ROUTE_CORNERS),$(ROUTE_LOGS)/6_final_timing_$(corner).log)
	@start=$$(date +%s); \
	if klayout -b -r flow/merge_gds.py -rd def=$(abspath $(PNR_DIR)/$(TOP).def) -rd lefs="$(GDS_LEFS)" \
	    -rd gds="$(SC_GDS) $(SRAM_GDS)" -rd map=$(GDS_LAYERS) -rd out=$(abspath $@).part > $(ROUTE_LOGS)/6_gds.log 2>&1; then \
	  mv $@.part $@; echo "6_gds: $$(( $$(date +%s) - start )) s" | tee $(ROUTE_LOGS)/6_gds.time; \
	else \
	  rm -f $@.part; echo "GDS merge failed, last lines of $(ROUTE_LOGS)/6_gds.log:"; tail -n 20 $(ROUTE_LOGS)/6_gds.log; exit 1; \
	fi
	@grep -h "^merge_gds" $(ROUTE_LOGS)/6_gds.log
