# Compact outline: release 1.1's netlist at 1.125 GHz in a 1.5:1 die at least
# 15% smaller (doc/floorplan.rst, Compact outline). The release flow with the
# changes below, each derived in the run record (runs/compact.rst).

# outline: n = 283 steps of 0.81 x 0.54 um, the smallest n whose global
# route has no overflow (runs/compact.rst); about 63% utilization by design
export DIE_WIDTH_UM = 229.230
export DIE_HEIGHT_UM = 152.820
export TARGET_UTILIZATION = 0.63

# Macro arrangement chosen by the floorplan study: the capture memories in a
# column along the west edge, the table column across their channel with its
# pin edge between the VDD and VSS bump pads nearest the west edge. The
# other arrangements of the study read the two settings after it.
export MACRO_ARRANGEMENT ?= memory_column
export COLUMN_EDGE_UM ?= 42.4
export ACCUMULATOR_EAST_UM ?= 183.25
export OBSERVATION_PIN_STRETCH_UM ?= 24.68
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/compact_macros.tcl

# pins placed again on the shorter edges, in release 1.1's order
export FOOTPRINT_TCL = $(LAYOUT_DIR)/compact_pins.tcl
export HELD_DENSITY = 0.62

# global placement: density over the free rows, the release's fronts, a cap
# over the MAC channel's mouth and one over the strip west of the tables
export PLACE_DENSITY = 0.66
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/compact_fronts.tcl
export MAC_MOUTH_UM = 30
export MAC_MOUTH_DENSITY = 55
export FRONT_EXTRA_UM = 5.4
export WEST_STRIP_DENSITY = 30

# clock tree: scan_clk reaches both controllers through a chain of its own,
# as in speed grade G1228
export SCAN_CLOCK_CHAIN = 5
