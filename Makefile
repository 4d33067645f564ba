SHELL := /bin/bash
CONFIG := signoff/cluster_icache.toml
BUILD := build

.PHONY: all bench mutants early ci signoff signoff-a0 signoff-b0 picture pictures pin-table pins-test clean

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

# Every result from a clean checkout: A0's flow to GDS and hand-off views,
# its whole sign-off run and the project's own checks on its routed design
# (signoff-a0), then B0's the same way from A0's final database, with the pin
# comparison and the power feed points of both (signoff-b0). A failing part
# does not stop the others, and the target fails at the end.
signoff:
	$(MAKE) --no-print-directory gds handoff
	status=0; \
	$(MAKE) --no-print-directory signoff-a0 || status=1; \
	$(MAKE) --no-print-directory signoff-b0 || status=1; \
	exit $$status

# A0 alone. The project's checks read the database that is handed over
# (eco.odb), and fail when it is missing; the floorplan check reads the placed
# database, which the requirements hold to the floorplan targets.
A0_CHECKS = CHECKS_FINAL=$(BUILD)/flow/eco.odb SCAN_DB=$(BUILD)/flow/eco.odb \
	SKEW_DB=$(BUILD)/flow/eco.odb SKEW_SPEF=$(BUILD)/flow/handoff/cluster_icache.spef
signoff-a0:
	$(MAKE) --no-print-directory gds handoff
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k checks $(A0_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory scan-enable || status=1; \
	exit $$status

# B0 alone, from A0's final database in build/flow
B0_CHECKS = CHECKS_PLACED=$(BUILD)/b0/placed.odb CHECKS_FINAL=$(BUILD)/b0/eco.odb SCAN_DB=$(BUILD)/b0/eco.odb \
	SCAN_CHAINS=$(BUILD)/b0/scan_chains.txt SKEW_DB=$(BUILD)/b0/eco.odb \
	SKEW_SPEF=$(BUILD)/b0/handoff/cluster_icache.spef
signoff-b0:
	$(MAKE) --no-print-directory b0-gds handoff-b0
	status=0; \
	$(MAKE) --no-print-directory b0-signoff-run || status=1; \
	$(MAKE) --no-print-directory b0-pins B0_PINS_ODB=$(B0_OUT)/eco.odb || status=1; \
	$(MAKE) --no-print-directory -k slvt scan-shift skew $(B0_CHECKS) || status=1; \
	$(MAKE) --no-print-directory scan-enable SCAN_ENABLE_DB=$(BUILD)/b0/eco.odb \
	  SCAN_ENABLE_SPEF=$(BUILD)/b0/handoff/cluster_icache.spef || status=1; \
	$(MAKE) --no-print-directory check-power-sources || status=1; \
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
