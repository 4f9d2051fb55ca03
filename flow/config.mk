export DESIGN_NAME = charleston
export DESIGN_NICKNAME = charleston
export PLATFORM = asap7

LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/charleston.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export LAYOUT_SDC = $(SDC_FILE)

# libraries: LVT gives registers, taps and clock leaves; the macros have one typical view for both corners
export ASAP7_USE_VT = LVT RVT SLVT
MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, and the platform file would otherwise reset this list
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* DFFHQx4*

# floorplan
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LAYOUT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
export PRE_TAPCELL_TCL = $(LAYOUT_DIR)/blockages.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export DIE_WIDTH_UM = 251.910
export DIE_HEIGHT_UM = 167.940
export TARGET_UTILIZATION = 0.52
export CORE_MARGIN_UM = 1.08
export MACRO_KEEPOUT_UM = 1.08
export MACRO_CHANNEL_UM = 14
export MACRO_PIN_STRIP_UM = 3.24
export MACRO_ROWS_HALO_X = $(MACRO_KEEPOUT_UM)
export MACRO_ROWS_HALO_Y = $(MACRO_KEEPOUT_UM)
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5

# routing layers: M8 and M9 carry the grid alone
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/fronts.tcl
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/fronts_clear.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/timing_report.tcl
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAIN_COUNT = 16

# clock tree
export PRE_CTS_TCL = $(LAYOUT_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 35
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 4

# global route: the stock flow repairs on global-route wires and mends antennas
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# fill: plain fillers only, since decap cells placed after routing can break
# spacing to the wires, and the platform file would add its decaps
override export FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))

# reports
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(LAYOUT_DIR)/final_report.tcl

# a speed grade's own settings
ifneq ($(FLOW_GRADE),)
include $(LAYOUT_DIR)/$(FLOW_GRADE).mk
endif
