PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = cluster_icache
export DESIGN_NICKNAME = cluster_icache
export PLATFORM = asap7

export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# data macros, in the slow and fast lists of the later stages too
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# The platform's default corner is the fast one. LVT comes first because the
# first flavour gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
# Every module keeps its hierarchy through ABC, so that each cell's name
# starts with its unit's instance path once the netlist is flattened
# (flow/flatten.tcl). The placement fences find each cell's unit by it.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Yosys's own reader can't size a signal declared in a generate block and
# driven from a nested one, so the RTL is read through slang.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# floorplan, power grid and placement (own stages)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TARGET_UTILIZATION = 0.50
# cell area added after synthesis (port and repair buffers, clock tree, hold)
export CELL_GROWTH = 1.10
export CORE_ASPECT = 1.5
# A0 core in um, fixed at RTL freeze from the derivation on the frozen netlist
export A0_CORE = 204.066 136.080
export SLICE_CHANNEL = 10.0
export PLACE_DENSITY = 0.60
