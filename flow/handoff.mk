.PHONY: handoff-b0 views views-a0 views-b0

# shift SDC and pin table of each revision, both made again with its database
$(FLOW_OUT)/handoff/cluster_icache_shift.sdc $(B0_OUT)/handoff/cluster_icache_shift.sdc: %/handoff/cluster_icache_shift.sdc: \
		%/eco.odb $(FLOW_ROOT)/constraints/shift.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $(FLOW_ROOT)/constraints/shift.sdc > $@

$(FLOW_OUT)/handoff/cluster_icache_pins.csv $(B0_OUT)/handoff/cluster_icache_pins.csv: %/handoff/cluster_icache_pins.csv: \
		%/eco.odb $(FLOW_ROOT)/scripts/pin_table.tcl $(FLOW_ROOT)/scripts/pin_edges.tcl
	mkdir -p $(@D)
	$(FLOW_ROOT)/scripts/pin_table.tcl $< $*/handoff_pins.new.csv
	mv $*/handoff_pins.new.csv $@

handoff: $(FLOW_OUT)/handoff/cluster_icache_shift.sdc $(FLOW_OUT)/handoff/cluster_icache_pins.csv

# B0 views as A0's, by the same scripts on B0's build folder
$(B0_OUT)/handoff.stamp: $(B0_OUT)/eco.stamp $(addprefix $(FLOW_ROOT)/flow/,handoff.tcl handoff_timing.tcl) $(FLOW_ROOT)/constraints/func.sdc FORCE
	$(call b0_hash)

$(B0_OUT)/handoff/cluster_icache_fast.lib: $(B0_OUT)/handoff.stamp | $(B0_OUT)/eco.gds
	$(call handoff_views,$(B0_ORFS),$(B0_OUT))

handoff-b0: $(B0_OUT)/handoff/cluster_icache_fast.lib $(B0_OUT)/handoff/cluster_icache_shift.sdc \
	$(B0_OUT)/handoff/cluster_icache_pins.csv

# sign-off holds the committed views to these
signoff-run: handoff
b0-signoff-run: handoff-b0

# Copies only, so that no flow stage starts from here. Every view of a
# revision must be there and newer than its eco.odb before any is copied, and
# B0 must come from the A0 database in FLOW_OUT, which B0's floorplan stamp
# records by its hash.
VIEWS_DIR ?= views
VIEW_FILES = cluster_icache.lef cluster_icache_slow.lib cluster_icache_fast.lib \
	cluster_icache.sdc cluster_icache_shift.sdc cluster_icache_pins.csv

define copy_views
	@status=0; \
	for file in $(addprefix $(1)/handoff/,$(VIEW_FILES)); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing or empty"; status=1; \
	  elif [ ! $$file -nt $(1)/eco.odb ]; then echo "views: $$file is older than $(1)/eco.odb"; status=1; fi; \
	done; \
	exit $$status
	mkdir -p $(VIEWS_DIR)/$(2)
	cp $(addprefix $(1)/handoff/,$(VIEW_FILES)) $(VIEWS_DIR)/$(2)/
endef

views: views-a0 views-b0

views-a0:
	$(call copy_views,$(FLOW_OUT),a0)

views-b0:
	@a0=$$(sha256sum $(FLOW_OUT)/eco.odb | cut -d' ' -f1) && grep -qs "^$$a0 " $(B0_OUT)/floorplan.stamp \
	  || { echo "views: B0 in $(B0_OUT) was not built from $(FLOW_OUT)/eco.odb"; exit 1; }
	$(call copy_views,$(B0_OUT),b0)
