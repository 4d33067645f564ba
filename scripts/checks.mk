CHECKS_SYNTH ?= build/flow/results/1_synth.v
CHECKS_PLACED ?= build/flow/placed.odb
# the database that is handed over; when it is named it must exist
CHECKS_FINAL ?=
# the latest stitched database, and the latest with a clock tree
SCAN_DB ?= $(firstword $(wildcard build/flow/eco.odb build/flow/cts.odb build/flow/scan.odb) build/flow/scan.odb)
SCAN_CHAINS ?= build/flow/scan_chains.txt
SKEW_DB ?= $(firstword $(wildcard build/flow/eco.odb build/flow/cts.odb) build/flow/cts.odb)
SKEW_SPEF ?=

.PHONY: checks xcheck slvt scan-shift skew

xcheck:
	scripts/xcheck.sh

# the synthesized netlist and the placed database, whichever exist, and the
# final database, which fails the check when it is missing
slvt:
	@found=0; status=0; \
	for design in $(CHECKS_SYNTH) $(CHECKS_PLACED); do \
	  if [ -f $$design ]; then found=1; scripts/slvt_share.py $$design || status=1; fi; \
	done; \
	for design in $(CHECKS_FINAL); do \
	  found=1; scripts/slvt_share.py $$design || status=1; \
	done; \
	[ $$found -eq 1 ] || { echo "slvt: neither $(CHECKS_SYNTH) nor $(CHECKS_PLACED) exists"; exit 1; }; \
	exit $$status

scan-shift:
	scripts/scan_shift.sh $(SCAN_DB) $(SCAN_CHAINS)

# both corners, even when the first misses
skew:
	@status=0; \
	scripts/skew_report.tcl slow $(SKEW_DB) $(SKEW_SPEF) || status=1; \
	scripts/skew_report.tcl fast $(SKEW_DB) $(SKEW_SPEF) || status=1; \
	exit $$status

checks: xcheck slvt scan-shift skew
