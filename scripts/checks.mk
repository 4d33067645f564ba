CHECKS_SYNTH ?= build/flow/results/1_synth.v
CHECKS_PLACED ?= build/flow/placed.odb
# the database that is handed over; when it is named it must exist
CHECKS_FINAL ?=
# the latest stitched database, and the latest with a clock tree
SCAN_DB ?= $(firstword $(wildcard build/flow/eco.odb build/flow/cts.odb build/flow/scan.odb) build/flow/scan.odb)
SCAN_CHAINS ?= build/flow/scan_chains.txt
SKEW_DB ?= $(firstword $(wildcard build/flow/eco.odb build/flow/cts.odb) build/flow/cts.odb)
SKEW_SPEF ?=
SCAN_ENABLE_DB ?= build/flow/eco.odb
SCAN_ENABLE_SPEF ?= build/flow/handoff/cluster_icache.spef

.PHONY: checks xcheck slvt scan-shift skew scan-enable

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

# figures of scan_enable's paths in shift mode for the integration notes, at
# both corners; sign-off's slack check judges the paths
scan-enable:
	@status=0; \
	scripts/scan_enable_timing.tcl slow $(SCAN_ENABLE_DB) $(SCAN_ENABLE_SPEF) || status=1; \
	scripts/scan_enable_timing.tcl fast $(SCAN_ENABLE_DB) $(SCAN_ENABLE_SPEF) || status=1; \
	exit $$status

checks: xcheck slvt scan-shift skew
