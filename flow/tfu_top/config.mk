# ============================================================================
# config.mk : OpenROAD flow settings of tfu_top
# ============================================================================

export TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_HOOKS       := $(TOP_ROOT)/flow/tfu_top

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = tfu_top
export DESIGN_NICKNAME = tfu_top

# RTL list from flow/top.mk, the slice reduced to its ports
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE      = $(TOP_ROOT)/constraints/tfu_top.sdc
export TOP_SDC       = $(SDC_FILE)

# Slice abstract, paths from flow/top.mk
SLICE_LEF      ?=
SLICE_LIB_SLOW ?=
SLICE_LIB_FAST ?=
SLICE_GDS      ?=
export SLICE_INSERTION
export ADDITIONAL_GDS  = $(wildcard $(SLICE_GDS))
export ADDITIONAL_LEFS = $(wildcard $(SLICE_LEF))
export ADDITIONAL_LIBS = $(wildcard $(SLICE_LIB_SLOW))

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The platform's default corner is the fast one, so synthesis is pointed at
# the slow one. RVT comes first and so gives the flops and clock buffers.
export ASAP7_USE_VT   = RVT LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(SLICE_LIB_SLOW))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(SLICE_LIB_FAST))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = tfu_slice
export SYNTH_HIERARCHICAL = 0

# The result lanes are kept whole so that the result port's
# collected_ready stays one select from their registers. Flattened, ABC put
# the ready under four levels of the load cone.
# The slang frontend names each instance's module after its path.
export SYNTH_KEEP_MODULES = $(foreach lane,0 1 2 3 4 5 6 7,tfu_result_fifo$$tfu_top.u_result.g_lane[$(lane)].u_fifo)

# The stock FAx1 and HAxp5 map gave ripple carries of 1.3 to 1.9 ns in the
# drop counter and the block address. Without it ABC maps the adders for
# delay against the core period, given here since the flow cannot read it
# from an SDC that sets it through a variable.
export ADDER_MAP_FILE         =
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_ARGS             = -noabc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(TOP_HOOKS)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(TOP_HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/macros.tcl
export PDN_TCL             = $(TOP_HOOKS)/pdn.tcl
export POST_PDN_TCL        = $(TOP_HOOKS)/pdn_spine_edge.tcl

# Die rule around the slice's LEF size. The spine's height carries the 512
# load-return wires, which keep M6 to themselves (33 um of tracks at
# 0.064 um), the 128-bit block return, the slice broadcasts and two power
# bands.
export TOP_EDGE_UM    = 10
export TOP_CHANNEL_UM = 10
export TOP_SPINE_UM   = 60

# Rows stop 2 um short of each slice, which keeps its pin mouth free.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Taps are the slice's LVT master, not the RVT one of this level's primary
# Vt. The LVS well check of the merged GDS takes as taps only the master
# that the top places, so RVT taps here left the slices' 2,472 LVT taps
# each uncounted and their n-wells untapped.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_HOOKS)/lrb_place.tcl
export POST_GLOBAL_PLACE_TCL        = $(TOP_HOOKS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL        = $(TOP_HOOKS)/post_detail_place.tcl

export TOP_LRB_EDGE_UM        = 100
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Budgets are read again on the built tree before repair. With a global
# hold margin of 30 ps, 12,099 endpoints failed hold after the tree, most of
# them scan links, and repair stopped at its buffer limit (RSZ-0060), so the
# margin is left to the SDC's 8 ps of hold uncertainty.
# The platform estimates clock wires at 51 ohm/um. The clock is routed on
# M4 and above, and estimated there.
export LAYER_PARASITICS_FILE  = $(TOP_HOOKS)/parasitics.tcl

export PRE_CTS_TCL            = $(TOP_HOOKS)/pre_cts.tcl

# Stock settings gave 355 to 930 ps of insertion at SS on RVT buffers of
# one size, with the clock gates clustered four to a buffer across 418 um.
# LVT buffers, 100 um between trunk buffers and gate clusters of at most
# 60 um brought the mean to about 500 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -distance_between_buffers 100 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0
export SETUP_SLACK_MARGIN     = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry power only. Resistance-aware layer assignment takes the
# long nets between the die edges and the spine up to M7 over the slices.
# On the placed top it cut the worst register path at global routing from
# -359 to -135 ps.
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_HOOKS)/pre_global_route.tcl
export SKIP_REPORT_METRICS     = 1

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export ENABLE_RESISTANCE_AWARE = 1

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021) on the top's straps there.
export PRE_FINAL_REPORT_TCL    = $(TOP_HOOKS)/pre_final_report.tcl
