TOP     := cordelia_tcc
BUILD   := build
CONFIG  := signoff/$(TOP).toml

.PHONY: all check signoff-bench signoff-early signoff clean

all: final

include $(sort $(wildcard tools/*.mk))

# SIGN-OFF
signoff-bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

signoff-early: $(BUILD)/pnr/place.def
	signoff run $(CONFIG) --early $(BUILD)/pnr/place.def --out $(BUILD)/signoff/early

# The GDS brings every stage before it, from synthesis through the ECO.
signoff: $(BUILD)/pnr/$(TOP).gds
	CONFIG=$(CONFIG) BUILD=$(BUILD) TOP=$(TOP) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff_all.sh

# CONTINUOUS INTEGRATION
check:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
