FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_OUT = $(abspath $(FLOW_BUILD))
# Runs repeat to the bit at one thread count, so the counts are pinned:
# FLOW_CORES through the global-route stage, ROUTE_CORES for the router and
# the ECO (run 27: 4 and 12).
FLOW_CORES ?= 4
ROUTE_CORES ?= 12

# A routed round of the ECO takes about 40 minutes, most of it in the router.
ECO_ROUNDS ?= 3

# DFFHQx4 has no scan twin, so synthesis must map every flop to DFFHQN.
# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_RTL ?= $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
FLOW_SDC = $(FLOW_ROOT)/constraints/flow.sdc

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_OUT) RESULTS_DIR=$(FLOW_OUT)/results LOG_DIR=$(FLOW_OUT)/logs \
	REPORTS_DIR=$(FLOW_OUT)/reports OBJECTS_DIR=$(FLOW_OUT)/objects \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	VERILOG_FILES='$(FLOW_RTL)' FLOW_BUILD=$(FLOW_OUT) FLOW_ROOT=$(FLOW_ROOT) ECO_ROUNDS=$(ECO_ROUNDS)

# run one own stage in openroad with the flow's settings
flow_stage = $(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# A stamp holds the hashes of a stage's inputs, the previous stamp included,
# and is rewritten only when they change, so a stage reruns on a change of
# content and never on a date alone.
define flow_hash
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(FLOW_DONT_USE) $(FLOW_RTL)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: synth floorplan pdn global place timing check-floorplan flow-ci scan cts groute route eco gds handoff signoff-run FORCE

$(FLOW_OUT)/synth.stamp: $(FLOW_RTL) $(FLOW_SDC) $(addprefix $(FLOW_ROOT)/flow/,config.mk flatten.tcl) FORCE
	$(flow_hash)
$(FLOW_OUT)/floorplan.stamp: $(FLOW_OUT)/synth.stamp $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl pins.tcl taps.tcl libs.tcl) FORCE
	$(flow_hash)
$(FLOW_OUT)/pdn.stamp: $(FLOW_OUT)/floorplan.stamp $(FLOW_ROOT)/flow/pdn.tcl FORCE
	$(flow_hash)
$(FLOW_OUT)/global.stamp: $(FLOW_OUT)/pdn.stamp $(addprefix $(FLOW_ROOT)/flow/,global_place.tcl fenced_place.tcl fences.tcl constraints.tcl) $(FLOW_SDC) FORCE
	$(flow_hash)
$(FLOW_OUT)/place.stamp: $(FLOW_OUT)/global.stamp $(addprefix $(FLOW_ROOT)/flow/,place.tcl branches.tcl) FORCE
	$(flow_hash)
$(FLOW_OUT)/scan.stamp: $(FLOW_OUT)/place.stamp $(addprefix $(FLOW_ROOT)/flow/,scan.tcl scan_trace.tcl) FORCE
	$(flow_hash)
$(FLOW_OUT)/cts.stamp: $(FLOW_OUT)/scan.stamp $(addprefix $(FLOW_ROOT)/flow/,cts.tcl clock_trunk.tcl clock_balance.tcl corners.tcl clock_report.tcl scan_restitch.tcl scan_trace.tcl scan_hold.tcl) FORCE
	$(flow_hash)
$(FLOW_OUT)/groute.stamp: $(FLOW_OUT)/cts.stamp $(addprefix $(FLOW_ROOT)/flow/,global_route.tcl scan_hold.tcl) FORCE
	$(flow_hash)
$(FLOW_OUT)/route.stamp: $(FLOW_OUT)/groute.stamp $(addprefix $(FLOW_ROOT)/flow/,route.tcl write_layout.tcl scan_trace.tcl) FORCE
	$(flow_hash)
$(FLOW_OUT)/eco.stamp: $(FLOW_OUT)/route.stamp $(addprefix $(FLOW_ROOT)/flow/,eco.tcl eco_find.tcl eco_extract.tcl eco_vt.tcl eco_supply.tcl eco_violations.tcl branches.tcl write_layout.tcl scan_trace.tcl clock_report.tcl corners.tcl constraints.tcl) FORCE
	$(flow_hash)
$(FLOW_OUT)/gds.stamp: $(FLOW_OUT)/eco.stamp FORCE
	$(flow_hash)
$(FLOW_OUT)/handoff.stamp: $(FLOW_OUT)/eco.stamp $(addprefix $(FLOW_ROOT)/flow/,handoff.tcl handoff_timing.tcl) $(FLOW_ROOT)/constraints/func.sdc FORCE
	$(flow_hash)

# synthesis in ORFS with each unit's hierarchy kept, then flattened
# (flow/flatten.tcl) ahead of the database, which ORFS then reads
$(FLOW_OUT)/results/1_synth.odb: $(FLOW_OUT)/synth.stamp
	$(ORFS) clean_synth
	$(ORFS) $(FLOW_OUT)/results/1_2_yosys.v
	mv $(FLOW_OUT)/results/1_2_yosys.v $(FLOW_OUT)/results/1_2_yosys_hier.v
	LIB_FILES="$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" DESIGN_NAME=cluster_icache \
	  FLATTEN_INPUT=$(FLOW_OUT)/results/1_2_yosys_hier.v FLATTEN_OUTPUT=$(FLOW_OUT)/results/1_2_yosys.v \
	  FLATTEN_REPORT=$(FLOW_OUT)/reports/synth_flat_stat.txt \
	  yosys -q -l $(FLOW_OUT)/logs/1_2_flatten.log -c $(FLOW_ROOT)/flow/flatten.tcl
	$(ORFS) synth
	cp $(FLOW_OUT)/results/1_2_yosys.v $(FLOW_OUT)/results/1_synth.v

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.stamp | $(FLOW_OUT)/results/1_synth.odb
	$(call flow_stage,floorplan)

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.stamp | $(FLOW_OUT)/floorplan.odb
	$(call flow_stage,pdn)

$(FLOW_OUT)/global.odb: $(FLOW_OUT)/global.stamp | $(FLOW_OUT)/pdn.odb
	$(call flow_stage,global_place)

$(FLOW_OUT)/placed.odb: $(FLOW_OUT)/place.stamp | $(FLOW_OUT)/global.odb
	$(call flow_stage,place)

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.stamp | $(FLOW_OUT)/placed.odb
	$(call flow_stage,scan)

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.stamp | $(FLOW_OUT)/scan.odb
	$(call flow_stage,cts)

$(FLOW_OUT)/groute.odb: $(FLOW_OUT)/groute.stamp | $(FLOW_OUT)/cts.odb
	$(call flow_stage,global_route)
$(FLOW_OUT)/final.odb: $(FLOW_OUT)/route.stamp | $(FLOW_OUT)/groute.odb
	$(call flow_stage,route) NUM_CORES=$(ROUTE_CORES)

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.stamp | $(FLOW_OUT)/final.odb
	$(call flow_stage,eco) NUM_CORES=$(ROUTE_CORES)

# GDS by the platform's KLayout merge, which finds the LEFs from the DEF's
# folder, so the DEF is streamed from the results folder as in ORFS. The kit
# has no layout for fakeram_256x128, which stays an empty cell.
$(FLOW_OUT)/eco.gds: $(FLOW_OUT)/gds.stamp | $(FLOW_OUT)/eco.odb
	cp $(FLOW_OUT)/eco.def $(FLOW_OUT)/results/6_final.def
	$(ORFS) do-gds GDS_ALLOW_EMPTY=fakeram_256x128
	cp $(FLOW_OUT)/results/6_final.gds $@

# abstract, parasitics and one timing model a corner, from an SDC without
# driving cells, which write_timing_model would count into every arc; the
# arguments are the flow command and the build folder of a revision
define handoff_views
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $(FLOW_ROOT)/constraints/func.sdc > $(@D)/cluster_icache.sdc
	$(1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff
	$(1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_slow HANDOFF_CORNER=slow
	$(1) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=handoff_fast HANDOFF_CORNER=fast
	cp $(2)/eco.v $(@D)/cluster_icache.v
	cp $(2)/eco.def $(@D)/cluster_icache.def
	cp $(2)/eco.gds $(@D)/cluster_icache.gds
endef

$(FLOW_OUT)/handoff/cluster_icache_fast.lib: $(FLOW_OUT)/handoff.stamp | $(FLOW_OUT)/eco.gds
	$(call handoff_views,$(ORFS),$(FLOW_OUT))

synth: $(FLOW_OUT)/results/1_synth.odb
floorplan: $(FLOW_OUT)/floorplan.odb
pdn: $(FLOW_OUT)/pdn.odb
global: $(FLOW_OUT)/global.odb
place: $(FLOW_OUT)/placed.odb timing
scan: $(FLOW_OUT)/scan.odb
cts: $(FLOW_OUT)/cts.odb
groute: $(FLOW_OUT)/groute.odb
route: $(FLOW_OUT)/final.odb
eco: $(FLOW_OUT)/eco.odb
gds: $(FLOW_OUT)/eco.gds
handoff: $(FLOW_OUT)/handoff/cluster_icache_fast.lib

# checks and timing of the placed design, with a global route for congestion
timing: $(FLOW_OUT)/placed.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=report_placed REPORT_ODB=$< REPORT_ROUTE=1

check-floorplan: $(FLOW_OUT)/placed.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$<

# the same checks through global placement, and the floorplan targets
flow-ci: $(FLOW_OUT)/global.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=report_global REPORT_ODB=$<
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_ODB=$<

# the flow to GDS, then every sign-off check; SIGNOFF_FLAGS=--record renews
# runs/signoff.csv
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
signoff-run: $(FLOW_OUT)/eco.gds
	cd $(FLOW_ROOT) && signoff run signoff/cluster_icache.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full
