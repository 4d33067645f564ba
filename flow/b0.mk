# B0 is built from A0's final netlist and layout, which stay as they are in
# B0_FROM, into a build folder of its own.
B0_BUILD ?= build/b0
B0_OUT = $(abspath $(B0_BUILD))
B0_FROM ?= build/flow
B0_FROM_OUT = $(abspath $(B0_FROM))
B0_CONFIG := signoff/cluster_icache_b0.toml

B0_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(B0_OUT) RESULTS_DIR=$(B0_OUT)/results LOG_DIR=$(B0_OUT)/logs \
	REPORTS_DIR=$(B0_OUT)/reports OBJECTS_DIR=$(B0_OUT)/objects \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	VERILOG_FILES='$(FLOW_RTL)' FLOW_BUILD=$(B0_OUT) FLOW_ROOT=$(FLOW_ROOT) B0_FROM=$(B0_FROM_OUT) ECO_ROUNDS=$(ECO_ROUNDS)

b0_stage = $(B0_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)

# A0's files are hashed into the stamps but are no prerequisites, so that no
# B0 target ever rebuilds A0. A missing file fails the stamp.
define b0_hash
	@mkdir -p $(@D)
	@{ echo '$(FLOW_DONT_USE)'; sha256sum $(sort $(filter-out FORCE,$^)) $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "b0 $(notdir $@) changed"; fi
endef

.PHONY: b0-floorplan b0-pdn b0-global b0-place b0-cts b0-groute b0-route b0-eco b0-gds b0-report \
	b0-congestion b0-pins b0-signoff-run check-power-sources

$(B0_OUT)/floorplan.stamp: $(addprefix $(FLOW_ROOT)/flow/,floorplan_b0.tcl taps.tcl libs.tcl) FORCE
	$(call b0_hash,$(B0_FROM_OUT)/eco.v $(B0_FROM_OUT)/eco.odb)
$(B0_OUT)/pdn.stamp: $(B0_OUT)/floorplan.stamp $(FLOW_ROOT)/flow/pdn.tcl FORCE
	$(call b0_hash)
$(B0_OUT)/global.stamp: $(B0_OUT)/pdn.stamp $(FLOW_ROOT)/flow/global_b0.tcl FORCE
	$(call b0_hash,$(B0_FROM_OUT)/eco.odb)
$(B0_OUT)/place.stamp: $(B0_OUT)/global.stamp $(addprefix $(FLOW_ROOT)/flow/,place_b0.tcl corners.tcl constraints.tcl clock_report.tcl) $(FLOW_SDC) FORCE
	$(call b0_hash)
$(B0_OUT)/cts.stamp: $(B0_OUT)/place.stamp $(addprefix $(FLOW_ROOT)/flow/,clock_b0.tcl clock_balance.tcl clock_balance_b0.tcl corners.tcl constraints.tcl clock_report.tcl scan_hold.tcl scan_trace.tcl scan_order.tcl) FORCE
	$(call b0_hash,$(B0_FROM_OUT)/scan_chains.txt)
$(B0_OUT)/groute.stamp: $(B0_OUT)/cts.stamp $(addprefix $(FLOW_ROOT)/flow/,global_route_b0.tcl global_route.tcl scan_hold.tcl clock_balance.tcl clock_balance_b0.tcl) FORCE
	$(call b0_hash)
$(B0_OUT)/route.stamp: $(B0_OUT)/groute.stamp $(addprefix $(FLOW_ROOT)/flow/,route.tcl write_layout.tcl scan_trace.tcl) FORCE
	$(call b0_hash)
$(B0_OUT)/eco.stamp: $(B0_OUT)/route.stamp $(addprefix $(FLOW_ROOT)/flow/,eco.tcl eco_find.tcl eco_extract.tcl eco_vt.tcl eco_supply.tcl eco_violations.tcl branches.tcl write_layout.tcl scan_trace.tcl clock_report.tcl corners.tcl constraints.tcl) FORCE
	$(call b0_hash)
$(B0_OUT)/gds.stamp: $(B0_OUT)/eco.stamp FORCE
	$(call b0_hash)

$(B0_OUT)/floorplan.odb: $(B0_OUT)/floorplan.stamp
	$(call b0_stage,floorplan_b0)

$(B0_OUT)/pdn.odb: $(B0_OUT)/pdn.stamp | $(B0_OUT)/floorplan.odb
	$(call b0_stage,pdn)

$(B0_OUT)/global.odb: $(B0_OUT)/global.stamp | $(B0_OUT)/pdn.odb
	$(call b0_stage,global_b0)

$(B0_OUT)/placed.odb: $(B0_OUT)/place.stamp | $(B0_OUT)/global.odb
	$(call b0_stage,place_b0)

$(B0_OUT)/cts.odb: $(B0_OUT)/cts.stamp | $(B0_OUT)/placed.odb
	$(call b0_stage,clock_b0)

# groute, route and eco are A0's stages, run on B0's databases
$(B0_OUT)/groute.odb: $(B0_OUT)/groute.stamp | $(B0_OUT)/cts.odb
	$(call b0_stage,global_route_b0)

$(B0_OUT)/final.odb: $(B0_OUT)/route.stamp | $(B0_OUT)/groute.odb
	$(call b0_stage,route) NUM_CORES=$(ROUTE_CORES)

$(B0_OUT)/eco.odb: $(B0_OUT)/eco.stamp | $(B0_OUT)/final.odb
	$(call b0_stage,eco) NUM_CORES=$(ROUTE_CORES)

$(B0_OUT)/eco.gds: $(B0_OUT)/gds.stamp | $(B0_OUT)/eco.odb
	cp $(B0_OUT)/eco.def $(B0_OUT)/results/6_final.def
	$(B0_ORFS) do-gds GDS_ALLOW_EMPTY=fakeram_256x128
	cp $(B0_OUT)/results/6_final.gds $@

b0-floorplan: $(B0_OUT)/floorplan.odb
b0-pdn: $(B0_OUT)/pdn.odb
b0-global: $(B0_OUT)/global.odb
b0-place: $(B0_OUT)/placed.odb
b0-cts: $(B0_OUT)/cts.odb
b0-groute: $(B0_OUT)/groute.odb
b0-route: $(B0_OUT)/final.odb
b0-eco: $(B0_OUT)/eco.odb
b0-gds: $(B0_OUT)/eco.gds

# pins against A0's, then the placement, supply and constraint checks of the
# flow report, and the north band's congestion on a global route
B0_PINS_ODB ?= $(B0_OUT)/pdn.odb
b0-pins: $(B0_PINS_ODB)
	scripts/compare_pins.tcl $(B0_FROM_OUT)/eco.odb $<

B0_REPORT_ODB ?= $(B0_OUT)/global.odb
b0-report: $(B0_REPORT_ODB)
	$(B0_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=report_b0 REPORT_ODB=$<

b0-congestion: $(B0_REPORT_ODB)
	$(B0_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/band_congestion.tcl RUN_LOG_NAME_STEM=congestion_b0 CONGESTION_ODB=$<

b0-signoff-run: $(B0_OUT)/eco.gds
	cd $(FLOW_ROOT) && signoff run $(B0_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  -D flow=$(B0_BUILD) -D a0=$(B0_FROM) --out build/signoff/b0

# The [power] sources of each configuration must be what
# scripts/power_sources.tcl prints from its routed database.
check-power-sources:
	status=0; \
	scripts/check_power_sources.py signoff/cluster_icache.toml $(FLOW_BUILD)/eco.odb || status=1; \
	scripts/check_power_sources.py $(B0_CONFIG) $(B0_BUILD)/eco.odb || status=1; \
	exit $$status
