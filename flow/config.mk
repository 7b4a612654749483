export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = qrd
export DESIGN_NICKNAME = qrd
export PLATFORM = asap7
export SKIP_REPORT_METRICS = 1

# synthesis
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/qrd_func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ABC maps for 750 ps rather than the 1017 ps period, because it otherwise lets every path grow to
# the full period: 1017 less 31 ps uncertainty, 50 ps of derate, about 90 ps of setup and
# clock-to-output and about 100 ps of wire leaves about 750 ps of logic
export ABC_CLOCK_PERIOD_IN_PS = 750

# the reciprocal square root and log2 tables come in as 256-entry memories and are mapped to logic
export SYNTH_MEMORY_MAX_BITS = 16384

# SRAM views
SRAM_NAMES = fakeram_256x64 fakeram7_256x34
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_GDS =

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# 52% on the final database: (standard cells + 0.073 um2 a scan flop) x 1.15 for repair and the tree,
# plus the SRAMs, over the core, from the synthesis at LANES 4 of the frozen RTL (16,635 um2 of
# standard cells and 16,624 flops): 53,160 um2, so a core of 182.2 x 292.9 um
export DIE_AREA ?= 0 0 184.4 295.04
export CORE_MARGIN = 1.08
export CORE_AREA ?= $(shell echo $(DIE_AREA) | awk '{m = $(CORE_MARGIN); print $$1 + m, $$2 + m, $$3 - m, $$4 - m}')
# Setup repair at the floorplan, with no wires yet, took 11 minutes on the full netlist and gained 0.2 ps,
# so the stage only strips the synthesis buffers and repair is left to placement.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pin_place.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_placed.tcl

# repair
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100

# clock tree
# LVT BUFx12 throughout, with the clock wires estimated on M5 (flow/pre_cts.tcl)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export QRD_SDC = $(SDC_FILE)
# the tree before its repair, to restart flow/post_cts.tcl from
export CTS_SNAPSHOTS = 1

# routing
# signals on M2 to M7 (the platform's range), M8 and M9 carry only the power grid
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
# the SRAM views have no layout; the GDS holds them as empty cells named by their LEF
export GDS_ALLOW_EMPTY = fakeram.*
