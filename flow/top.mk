# ============================================================================
# top.mk : tfu_top flow stages, keyed on their inputs
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD   ?= build/flow_top
TOP_CORES   := 4

# Detailed routing runs alone and takes most of the time, so it gets more
# threads (12 of 15 cores; the slice's sign-off, beside it, ends long before). Its
# result repeats at a fixed count.
TOP_ROUTE_CORES := 12
TOP_RESULTS  = $(TOP_BUILD)/results/asap7/tfu_top/base
TOP_STAMPS   = $(TOP_BUILD)/stamps

TOP_RTL ?= $(abspath $(shell tclsh flow/tfu_top/rtl_files.tcl rtl tfu_top tfu_slice $(TOP_BUILD)/slice_ports))

# Slice abstract, from make slice-abstract
TOP_SLICE_VIEWS    ?= $(CURDIR)/build/flow_slice/views
TOP_SLICE_LEF      ?= $(TOP_SLICE_VIEWS)/tfu_slice.lef
TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/tfu_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/tfu_slice_fast.lib
TOP_SLICE_INSERTION ?= $(TOP_SLICE_VIEWS)/tfu_slice_insertion.txt
TOP_SLICE_GDS      ?= $(CURDIR)/build/flow_slice/results/asap7/tfu_slice/eco/6_final.gds

# The platform's DONT_USE_CELLS overrides a design's, so the list goes on the
# command line. DFFHQx4 has no scan twin, and so is kept out of synthesis.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/tfu_top/config.mk \
  WORK_HOME=$(abspath $(TOP_BUILD)) \
  NUM_CORES=$(TOP_CORES) \
  TOP_RTL="$(TOP_RTL)" \
  SLICE_LEF=$(TOP_SLICE_LEF) \
  SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) \
  SLICE_LIB_FAST=$(TOP_SLICE_LIB_FAST) \
  SLICE_INSERTION=$(TOP_SLICE_INSERTION) \
  SLICE_GDS=$(TOP_SLICE_GDS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------

# A key hashes the previous key, the settings given here and the files.
top_key = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)

TOP_HOOKS = flow/tfu_top
TOP_KEY_SYNTH = $(call top_key,$(TOP_DONT_USE) $(TOP_CORES),$(TOP_RTL) \
  $(TOP_HOOKS)/config.mk $(TOP_HOOKS)/rtl_files.tcl constraints/tfu_top.sdc \
  $(wildcard $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)))
TOP_KEY_FLOORPLAN = $(call top_key,$(TOP_KEY_SYNTH),$(addprefix $(TOP_HOOKS)/,geometry.tcl \
  floorplan.tcl pins.tcl scan_swap.tcl macros.tcl pdn.tcl pdn_spine_edge.tcl) \
  $(wildcard $(TOP_SLICE_LEF)))
TOP_KEY_PLACE = $(call top_key,$(TOP_KEY_FLOORPLAN),$(addprefix $(TOP_HOOKS)/,lrb_place.tcl result_port_place.tcl \
  scan_stitch.tcl post_global_place.tcl post_detail_place.tcl))
TOP_KEY_CTS = $(call top_key,$(TOP_KEY_PLACE),$(TOP_HOOKS)/pre_cts.tcl $(TOP_HOOKS)/post_cts.tcl \
  $(TOP_HOOKS)/port_registers.tcl $(TOP_HOOKS)/clock_regions.tcl $(TOP_HOOKS)/parasitics.tcl \
  $(TOP_HOOKS)/slice_crossings.tcl $(wildcard $(TOP_SLICE_INSERTION)))
# Ten congestion rounds. Overflow is allowed so that a run with a few
# overflowing nets still reaches the detailed router, which reports them.
TOP_GRT_ARGS  = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
TOP_KEY_GRT   = $(call top_key,$(TOP_KEY_CTS) $(TOP_GRT_ARGS),$(TOP_HOOKS)/pre_global_route.tcl \
  $(TOP_HOOKS)/global_route.tcl $(TOP_HOOKS)/slice_crossings.tcl $(TOP_HOOKS)/clock_crossings.tcl \
  $(TOP_HOOKS)/clock_regions.tcl $(TOP_HOOKS)/eco_clock.tcl)
TOP_KEY_ROUTE = $(call top_key,$(TOP_KEY_GRT) $(TOP_ROUTE_CORES),)
TOP_KEY_FINAL = $(call top_key,$(TOP_KEY_ROUTE),$(TOP_HOOKS)/pre_final_report.tcl \
  $(wildcard $(TOP_SLICE_GDS)))

# Run a stage when its key differs from the one stored by its last run. The
# flow's do- targets skip its own date checks, which the port list of the
# slice, written anew by rtl_files.tcl, would otherwise upset.
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@if [ "$$(cat $(TOP_STAMPS)/$(1) 2>/dev/null)" = "$(2)" ]; then \
	  echo "tfu_top $(1): up to date"; \
	else \
	  rm -f $(TOP_STAMPS)/$(1) && \
	  $(TOP_ORFS) $(3) && \
	  echo "$(2)" > $(TOP_STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-final
.PHONY: top-report top-bumps top-early top-early-placed

top-synth:
	$(call top_stage,synth,$(TOP_KEY_SYNTH),do-yosys-canonicalize do-yosys)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_KEY_FLOORPLAN),do-1_synth do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_KEY_PLACE),do-place)

top-cts: top-place
	$(call top_stage,cts,$(TOP_KEY_CTS),do-cts)

top-global-route: top-cts
	$(call top_stage,grt,$(TOP_KEY_GRT),GLOBAL_ROUTE_ARGS="$(TOP_GRT_ARGS)" run RUN_SCRIPT=$(CURDIR)/$(TOP_HOOKS)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt)

top-route: top-global-route
	$(call top_stage,route,$(TOP_KEY_ROUTE),NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

top-final: top-route
	$(call top_stage,final,$(TOP_KEY_FINAL),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

# Repair after routing, variant 'eco', which sign-off judges. Each repair
# is a session in one mode (eco_repair.tcl), on the parasitics extracted
# after the last route. A route step (eco_route.tcl) routes the nets that
# the repairs changed, holds every other wire, and extracts the parasitics
# for the next step. A round adds an M6 band pair along the spine's centre
# (eco_grid.tcl), buffers clock leaves with slow edges
# (eco_clock.tcl), repairs setup and slew at SS, then hold in the
# functional mode and in shift at FF with SS loaded, with delay cells at
# the failing pins (eco_hold.tcl), and routes. Run 07's two rounds held the
# unchanged wires, which left 1,437 routing markers against them, so the
# one round now routes the whole top again from new guides. Swaps between
# threshold-voltage flavours then mend what that route left (eco_trim.tcl),
# and the reports read slack in both modes with one corner a session, as
# sign-off does. The stage runs alone, so its route steps get the main
# route's 12 threads.
TOP_ECO_CORES             := 12
TOP_ECO_HOLD_MARGIN       := 10
TOP_ECO_SLICE_HOLD_MARGIN := 30
TOP_ECO_PORT_HOLD_MARGIN  := 50
TOP_ECO_SETUP_MARGIN      := 10
TOP_ECO_CLOCK_SLEW        := 55
TOP_ECO_CLOCK_BUFFER      := BUFx12f_ASAP7_75t_L
TOP_ECO_RESULTS           = $(TOP_BUILD)/results/asap7/tfu_top/eco
TOP_ECO_SCRIPTS           = $(addprefix $(TOP_HOOKS)/,eco_read.tcl eco_repair.tcl eco_hold.tcl eco_clock.tcl \
  eco_route.tcl eco_report.tcl eco_grid.tcl geometry.tcl)
TOP_KEY_ECO            = $(call top_key,$(TOP_KEY_FINAL) $(TOP_ECO_CORES) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SLICE_HOLD_MARGIN) $(TOP_ECO_PORT_HOLD_MARGIN) \
  $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_CLOCK_BUFFER),$(TOP_ECO_SCRIPTS) \
  $(addprefix constraints/,tfu_top.sdc tfu_top_func.sdc tfu_top_shift.sdc))

TOP_ECO_RUN               = $(TOP_ORFS) FLOW_VARIANT=eco NUM_CORES=$(TOP_ECO_CORES) run

# Repair $(4) at corners $(5) in mode $(6), from database $(1) with
# parasitics $(2) to database $(3)
top_eco_repair = \
  ECO_INPUT=$(1) ECO_PARASITICS=$(2) ECO_OUTPUT=$(3) ECO_REPAIR="$(4)" ECO_CORNERS="$(5)" ECO_MODE=$(6) \
  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLICE_HOLD_MARGIN=$(TOP_ECO_SLICE_HOLD_MARGIN) \
  ECO_PORT_HOLD_MARGIN=$(TOP_ECO_PORT_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_CLOCK_BUFFER=$(TOP_ECO_CLOCK_BUFFER) \
  $(TOP_ECO_RUN) RUN_SCRIPT=$(CURDIR)/$(TOP_HOOKS)/eco_repair.tcl RUN_LOG_NAME_STEM=$(3)

# Route from database $(1) to database and parasitics $(2), every net
# again when $(3) is 1
top_eco_route = \
  ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_ROUTE_ALL=$(3) \
  $(TOP_ECO_RUN) RUN_SCRIPT=$(CURDIR)/$(TOP_HOOKS)/eco_route.tcl RUN_LOG_NAME_STEM=$(2)_route

# Round from database and parasitics $(1) to $(2), repairing $(3) first
# and routing every net again when $(4) is 1
top_eco_round = \
  $(call top_eco_repair,$(1),$(1),$(2)_setup,$(3),slow,func) && \
  $(call top_eco_repair,$(2)_setup,$(1),$(2)_func,hold,fast slow,func) && \
  $(call top_eco_repair,$(2)_func,$(1),$(2)_shift,hold,fast slow,shift) && \
  $(call top_eco_route,$(2)_shift,$(2),$(4))

TOP_ECO_LAST = 6_eco_1

# Threshold-voltage swaps on the routed result (eco_trim.tcl), which keep
# every wire and so need no route: setup at SS to its margin, hold at FF,
# then the drivers of edges over the limit. They judge both corners in one
# functional session, and the reports after them read one corner each.
TOP_TRIM_SETUP_MARGIN := 5
TOP_TRIM_HOLD_MARGIN  := 10
TOP_TRIM_SLEW_LIMIT   := 318
TOP_TRIM_LAST          = 6_eco_2
TOP_KEY_TRIM           = $(call top_key,$(TOP_KEY_ECO) $(TOP_TRIM_SETUP_MARGIN) $(TOP_TRIM_HOLD_MARGIN) \
  $(TOP_TRIM_SLEW_LIMIT),$(TOP_HOOKS)/eco_trim.tcl)

top_eco_trim = \
  ECO_INPUT=$(TOP_ECO_LAST) ECO_PARASITICS=$(TOP_ECO_LAST) ECO_OUTPUT=$(TOP_TRIM_LAST) \
  ECO_CORNERS="fast slow" ECO_MODE=func \
  ECO_TRIM_SETUP_MARGIN=$(TOP_TRIM_SETUP_MARGIN) ECO_TRIM_HOLD_MARGIN=$(TOP_TRIM_HOLD_MARGIN) \
  ECO_SLICE_HOLD_MARGIN=$(TOP_ECO_SLICE_HOLD_MARGIN) ECO_TRIM_SLEW_LIMIT=$(TOP_TRIM_SLEW_LIMIT) \
  $(TOP_ECO_RUN) RUN_SCRIPT=$(CURDIR)/$(TOP_HOOKS)/eco_trim.tcl RUN_LOG_NAME_STEM=$(TOP_TRIM_LAST)

# Slack of mode $(1) at corner $(2) on the result, whose wires are those
# of the last route
top_eco_report = \
  ECO_INPUT=$(TOP_TRIM_LAST) ECO_PARASITICS=$(TOP_ECO_LAST) ECO_MODE=$(1) ECO_CORNERS=$(2) \
  $(TOP_ECO_RUN) RUN_SCRIPT=$(CURDIR)/$(TOP_HOOKS)/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report_$(1)_$(2)

.PHONY: top-eco
top-eco: top-final
	@mkdir -p $(TOP_STAMPS) $(TOP_ECO_RESULTS)
	@if [ "$$(cat $(TOP_STAMPS)/eco 2>/dev/null)" = "$(TOP_KEY_ECO)" ]; then \
	  echo "tfu_top eco: up to date"; \
	else \
	  rm -f $(TOP_STAMPS)/eco && \
	  cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_eco_0.odb && \
	  cp $(TOP_RESULTS)/6_final.spef $(TOP_ECO_RESULTS)/6_eco_0.spef && \
	  cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(TOP_RESULTS)/scan_chains.txt $(TOP_ECO_RESULTS)/scan_chains.txt && \
	  $(call top_eco_round,6_eco_0,$(TOP_ECO_LAST),grid clock setup slew,1) && \
	  echo "$(TOP_KEY_ECO)" > $(TOP_STAMPS)/eco; \
	fi
	@if [ "$$(cat $(TOP_STAMPS)/trim 2>/dev/null)" = "$(TOP_KEY_TRIM)" ]; then \
	  echo "tfu_top trim: up to date"; \
	else \
	  rm -f $(TOP_STAMPS)/trim && \
	  $(call top_eco_trim) && \
	  cp $(TOP_ECO_RESULTS)/$(TOP_TRIM_LAST).odb $(TOP_ECO_RESULTS)/6_1_fill.odb && \
	  $(call top_eco_report,func,slow) && \
	  $(call top_eco_report,shift,slow) && \
	  $(call top_eco_report,func,fast) && \
	  $(call top_eco_report,shift,fast) && \
	  $(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	  echo "$(TOP_KEY_TRIM)" > $(TOP_STAMPS)/trim; \
	fi

# ----------------------------------------------------------------------------
# Placed timing by mode, congestion and the placement picture
# ----------------------------------------------------------------------------

TOP_REPORTS = $(abspath $(TOP_BUILD))/reports/place
TOP_MODES   = flow func mbist shift

top-report: top-place
	for mode in $(TOP_MODES); do \
	  TOP_REPORT_MODE=$$mode TOP_REPORTS=$(TOP_REPORTS) \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tfu_top/report.tcl RUN_LOG_NAME_STEM=3_report_$$mode || exit 1; \
	done
	python3 flow/tfu_top/render_placement.py $(TOP_REPORTS)/placed.shapes \
	  $(TOP_BUILD)/top_placed.png $(TOP_BUILD)/top_rudy.png

# Picture of the routed top for the run records, from the final database in
# a session without a display. The slices show as their abstracts.
.PHONY: top-pictures
top-pictures: top-final
	RENDER_ODB=$(TOP_RESULTS)/6_final.odb RENDER_PNG=$(abspath runs/tfu_top_routed.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/render_routed.tcl

# ----------------------------------------------------------------------------
# Bump sources for IR analysis
# ----------------------------------------------------------------------------

top-bumps: top-floorplan
	TOP_GRID_ODB=$(TOP_RESULTS)/2_floorplan.odb TOP_GRID_DEF=$(TOP_BUILD)/tfu_top_grid.def \
	  openroad -no_init -exit -threads $(TOP_CORES) flow/tfu_top/write_grid_def.tcl
	python3 scripts/make_bumps.py $(TOP_BUILD)/tfu_top_grid.def signoff/tfu_top_bumps.toml

# ----------------------------------------------------------------------------
# Static drop of the placed top
# ----------------------------------------------------------------------------

# Cells draw the power of the top's last sign-off and each slice that of its
# own run, at the TT supply. Tree and repair buffers are not placed yet, so
# their share is missing: this is an estimate, not a check. TOP_IR_REGRID=1
# puts the present grid on an earlier database first (TOP_IR_ODB).
TOP_IR_POWER  ?= build/signoff/tfu_top/power/instances.tsv
TOP_IR_SLICE  ?= build/signoff/tfu_slice/report.json
TOP_IR_ODB    ?= $(TOP_RESULTS)/3_place.odb
TOP_IR_OUT    ?= $(TOP_BUILD)/ir_place
TOP_IR_REGRID ?= 0
TOP_IR_VOLTS   = 0.7
TOP_IR_LIMIT   = $(shell python3 -c "import tomllib; print(tomllib.load(open('signoff/tfu_top.limits.toml', 'rb'))['limits']['ir_drop_pct'])")
TOP_IR_SIZES   = $(shell sed -n 's/^export \(TOP_[A-Z]*_UM\) *= *\([0-9.]*\)$$/\1=\2/p' flow/tfu_top/config.mk)

.PHONY: top-ir-placed
top-ir-placed: top-place
	$(TOP_IR_SIZES) TOP_IR_REGRID=$(TOP_IR_REGRID) \
	  TOP_IR_ODB=$(TOP_IR_ODB) TOP_IR_POWER=$(TOP_IR_POWER) TOP_IR_BUMPS=signoff/tfu_top_bumps.toml \
	  TOP_IR_SLICE_MW=$$(python3 -c "import json; print(json.load(open('$(TOP_IR_SLICE)'))['figures']['power_mw'])") \
	  TOP_IR_VOLTS=$(TOP_IR_VOLTS) TOP_IR_OUT=$(TOP_IR_OUT) \
	  openroad -no_init -exit -threads $(TOP_CORES) flow/tfu_top/ir_map.tcl
	python3 flow/tfu_top/ir_map.py $(TOP_IR_OUT) $(TOP_IR_VOLTS) $(TOP_IR_LIMIT) $(TOP_IR_OUT)/drop_map.png

# ----------------------------------------------------------------------------
# Constraints check
# ----------------------------------------------------------------------------

# CI starts from an empty build folder, where the slice has no views to
# place the top with, so it checks the synthesised netlist. top-early-placed
# also judges the taps and the paths into the slices on the placed top.
top-early: top-synth
	signoff run signoff/tfu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/tfu_top.early

top-early-placed: top-place
	signoff run signoff/tfu_top.toml --early $(TOP_RESULTS)/3_place.odb --out build/signoff/tfu_top.early-placed
