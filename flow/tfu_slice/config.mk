# ============================================================================
# config.mk : flow settings of the hardened slice
# ============================================================================

SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export SLICE_ROOT := $(abspath $(SLICE_FLOW)/../..)

# ============================================================================
# Design
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = tfu_slice
export DESIGN_NICKNAME = tfu_slice

# slice.mk passes the file list of the hierarchy under tfu_slice
export VERILOG_FILES  ?= $(shell tclsh $(SLICE_FLOW)/rtl_files.tcl $(SLICE_ROOT)/rtl tfu_slice)
export SDC_FILE        = $(SLICE_ROOT)/constraints/tfu_slice.sdc

# ORFS drops SDC_FILE after synthesis, and later hooks source it again
export SLICE_SDC       = $(SDC_FILE)

export SRAM_NAME       = fakeram7_64x256
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_NAME).lib

# ============================================================================
# Libraries and corners
# ============================================================================

# LVT comes first, so flops and clock buffers are LVT. SLVT is used by
# synthesis and repair where the path needs it.
export ASAP7_USE_VT    = LVT RVT SLVT

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SRAM_FAST_LIB)

# The SRAM has one typical view. OpenSTA reads a library name only once, so
# the fast corner gets a renamed copy that slice.mk writes.
export SRAM_FAST_LIB   = $(WORK_HOME)/views/$(SRAM_NAME)_fast.lib

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 943

# The filter's blends and the decoder's sums mapped as ripple arrays, with
# carry chains of eight or more MAJ cells. Booth multipliers and adder trees
# shorten them.
export SYNTH_ARGS             = -booth -arith_tree

# ABC maps the adders itself, in place of the stock FAx1 and HAxp5 cells.
export ADDER_MAP_FILE         =

# ============================================================================
# Floorplan
# ============================================================================

# Starting utilization counts cells and macros over the core, with every
# flop at the area of its scan twin. Height is twice the width.
export SLICE_UTILIZATION  = 53
export SLICE_ASPECT       = 2.0
export SLICE_CORE_MARGIN  = 0.54
export SLICE_MIN_CHANNEL  = 27.0

export PRE_FLOORPLAN_TCL  = $(SLICE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macro_place.tcl

# Keep-out around the SRAMs. Along x it clears the pin edge that faces the
# channel, along y the lower SRAMs' bottom edge.
export MACRO_ROWS_HALO_X  = 3.0
export MACRO_ROWS_HALO_Y  = 2.0

export PDN_TCL            = $(SLICE_FLOW)/pdn.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export MIN_CLK_ROUTING_LAYER  = M4

# ============================================================================
# Placement
# ============================================================================

export PRE_IO_PLACEMENT_TCL  = $(SLICE_FLOW)/pins.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PLACE_PINS_ARGS       = -exclude left:* -exclude right:* -exclude top:*

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/scan_stitch.tcl
export SLICE_SCAN_CHAINS     = 4
export POST_RESIZE_TCL       = $(SLICE_FLOW)/place_repair.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, so its estimate is taken from M5 in every stage.
export LAYER_PARASITICS_FILE  = $(SLICE_FLOW)/parasitics.tcl

export PRE_CTS_TCL            = $(SLICE_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(SLICE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL   = $(SLICE_FLOW)/pre_global_route.tcl
export SKIP_REPORT_METRICS    = 1
