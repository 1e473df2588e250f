BUILD ?= build
NFLOWS ?= 24
THREADS ?= 4

.PHONY: all
all: place

# tool commands and options
include tools/tools.mk

include protocol/protocol.mk
include tb/tb.mk
include flow/flow.mk

# sign-off command and the landing check
SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/eqm.toml

.PHONY: ci early signoff

# the whole landing check; its parts stop on the first failure
ci:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci
	$(MAKE) place check-floorplan check-floorplan-bad
	$(MAKE) $(BUILD)/eqm/3_place.equiv
	$(MAKE) early

# constraints and taps on the placed design
early: $(BUILD)/eqm/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/eqm/3_place.def -j $(THREADS) --out $(BUILD)/signoff/early
