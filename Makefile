SHELL := /bin/bash
CONFIG := signoff/cluster_icache.toml
BUILD := build

.PHONY: all bench mutants early ci signoff picture pictures pin-table pins-test clean

all: place

bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

include protocol/model.mk
include flow/flow.mk
include flow/b0.mk
include flow/handoff.mk
include scripts/checks.mk

early: place
	signoff run $(CONFIG) --early $(BUILD)/flow/placed.odb

ci:
	scripts/ci.sh

# Every result from a clean checkout: the flow to GDS and the hand-off views,
# the whole sign-off run, then the project's own checks on the routed design.
# A failing part does not stop the others, and the target fails at the end.
signoff:
	$(MAKE) --no-print-directory gds handoff
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k checks SKEW_SPEF=$(BUILD)/flow/handoff/cluster_icache.spef || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

PICTURE_DB ?= $(BUILD)/flow/eco.odb

picture: $(PICTURE_DB)
	scripts/layout_picture.sh $< runs/layout.png

# cells by unit and slice, and the clock tree's routed wires
pictures: $(PICTURE_DB)
	scripts/picture.sh unit $< runs/placement_units.png
	scripts/picture.sh clock $< runs/clock_tree.png

# pin table of a database, and the pin comparison seen to fail on damaged
# copies of one
PINS_DB ?= $(BUILD)/flow/eco.odb
pin-table: $(PINS_DB)
	mkdir -p $(BUILD)/checks
	scripts/pin_table.tcl $< $(BUILD)/checks/pins.csv

pins-test: $(PINS_DB)
	tests/pins/run.sh $< $(BUILD)/checks/pins

clean:
	rm -rf $(BUILD)/flow $(BUILD)/b0 $(BUILD)/signoff $(BUILD)/model
