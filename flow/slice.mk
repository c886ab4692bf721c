# ============================================================================
# slice.mk : flow targets of the hardened slice
# ============================================================================

SLICE_CONFIG  := $(abspath flow/tfu_slice/config.mk)
SLICE_HOOKS   := $(abspath flow/tfu_slice)
SLICE_WORK    ?= $(abspath build/flow_slice)
SLICE_RESULTS  = $(SLICE_WORK)/results/asap7/tfu_slice/base
SLICE_LOGS     = $(SLICE_WORK)/logs/asap7/tfu_slice/base
SLICE_CORES   ?= 8

SLICE_RTL     ?= $(shell tclsh flow/tfu_slice/rtl_files.tcl rtl tfu_slice)
SLICE_SDC     := constraints/tfu_slice.sdc

# The platform's config overwrites DONT_USE_CELLS, so it is given here on
# make's command line. DFFHQx4 and DFFLQx4 have no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

SLICE_SRAM_LIB      := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
SLICE_SRAM_FAST_LIB := $(SLICE_WORK)/views/fakeram7_64x256_fast.lib

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(SLICE_CONFIG) \
             WORK_HOME=$(SLICE_WORK) \
             NUM_CORES=$(SLICE_CORES) \
             VERILOG_FILES="$(abspath $(SLICE_RTL))" \
             DONT_USE_CELLS="$(SLICE_DONT_USE)"

# ============================================================================
# Stage keys
# ============================================================================

# Each stage is keyed on a hash of the previous key and its own inputs, and
# reruns when the key changes. The stamp lives with the results, so a
# cleaned run starts again.
slice_key = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)

SLICE_SYNTH_KEY     := $(call slice_key,$(SLICE_DONT_USE) $(SLICE_CORES),$(SLICE_RTL) $(SLICE_SDC) $(SLICE_CONFIG))
SLICE_FLOORPLAN_KEY := $(call slice_key,$(SLICE_SYNTH_KEY),$(addprefix $(SLICE_HOOKS)/,floorplan.tcl scan_swap.tcl macro_place.tcl pdn.tcl))
SLICE_GLOBAL_KEY    := $(call slice_key,$(SLICE_FLOORPLAN_KEY),$(addprefix $(SLICE_HOOKS)/,pins.tcl scan_stitch.tcl))
SLICE_PLACE_KEY     := $(call slice_key,$(SLICE_GLOBAL_KEY),$(addprefix $(SLICE_HOOKS)/,place_repair.tcl report.tcl render_placement.py))
SLICE_CTS_KEY       := $(call slice_key,$(SLICE_PLACE_KEY),$(addprefix $(SLICE_HOOKS)/,parasitics.tcl pre_cts.tcl post_cts.tcl))
SLICE_GRT_KEY       := $(call slice_key,$(SLICE_CTS_KEY),$(addprefix $(SLICE_HOOKS)/,pre_global_route.tcl global_route_report.tcl))
SLICE_ROUTE_KEY     := $(call slice_key,$(SLICE_GRT_KEY),)
SLICE_FINAL_KEY     := $(call slice_key,$(SLICE_ROUTE_KEY),)
SLICE_ECO_KEY       := $(call slice_key,$(SLICE_FINAL_KEY),$(SLICE_HOOKS)/eco.tcl)
SLICE_ABSTRACT_KEY  := $(call slice_key,$(SLICE_ECO_KEY),$(SLICE_HOOKS)/abstract.tcl)

slice_stamp = $(SLICE_RESULTS)/$(1)-$(2).stamp

# The ECO stage writes a flow variant of its own, from which the final
# report, the GDS and the views are made.
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/tfu_slice/eco
slice_eco_stamp   = $(SLICE_ECO_RESULTS)/eco-$(1).stamp

SLICE_SUMMARY    = $(SLICE_WORK)/summary-place-$(SLICE_PLACE_KEY).txt
SLICE_STAGE_SUMMARY = $(SLICE_WORK)/summary-$(1)-$(2).txt
SLICE_REPORT_ENV = SLICE_SUMMARY=$(SLICE_SUMMARY) \
                   SLICE_REPORTS=$(SLICE_WORK)/reports/place \
                   SLICE_SHAPES=$(SLICE_WORK)/slice_placed.shapes

# ============================================================================
# Stages
# ============================================================================

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-cts
.PHONY: slice-global-route slice-route slice-final slice-eco slice-abstract
.PHONY: slice-check-place slice-check-floorplan slice-early

slice-synth:        $(call slice_stamp,synth,$(SLICE_SYNTH_KEY))
slice-floorplan:    $(call slice_stamp,floorplan,$(SLICE_FLOORPLAN_KEY))
slice-global-place: $(call slice_stamp,global,$(SLICE_GLOBAL_KEY))
slice-place:        $(call slice_stamp,place,$(SLICE_PLACE_KEY))
slice-cts:          $(call slice_stamp,cts,$(SLICE_CTS_KEY)) $(call SLICE_STAGE_SUMMARY,cts,$(SLICE_CTS_KEY))
slice-global-route: $(call slice_stamp,grt,$(SLICE_GRT_KEY))
slice-route:        $(call slice_stamp,route,$(SLICE_ROUTE_KEY))
slice-final:        $(call slice_stamp,final,$(SLICE_FINAL_KEY)) $(call SLICE_STAGE_SUMMARY,final,$(SLICE_FINAL_KEY))
slice-eco:          $(call slice_eco_stamp,$(SLICE_ECO_KEY))
slice-abstract:     $(call slice_eco_stamp,abstract-$(SLICE_ABSTRACT_KEY))

$(SLICE_SRAM_FAST_LIB): $(SLICE_SRAM_LIB)
	mkdir -p $(dir $@)
	sed 's/^library(fakeram7_64x256)/library(fakeram7_64x256_fast)/' $< > $@

$(call slice_stamp,synth,$(SLICE_SYNTH_KEY)): $(SLICE_SRAM_FAST_LIB)
	rm -f $(SLICE_RESULTS)/synth-*.stamp
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	echo $(SLICE_SYNTH_KEY) > $@

$(call slice_stamp,floorplan,$(SLICE_FLOORPLAN_KEY)): $(call slice_stamp,synth,$(SLICE_SYNTH_KEY))
	rm -f $(SLICE_RESULTS)/floorplan-*.stamp
	$(SLICE_ORFS) do-floorplan
	echo $(SLICE_FLOORPLAN_KEY) > $@

$(call slice_stamp,global,$(SLICE_GLOBAL_KEY)): $(call slice_stamp,floorplan,$(SLICE_FLOORPLAN_KEY))
	rm -f $(SLICE_RESULTS)/global-*.stamp
	$(SLICE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	echo $(SLICE_GLOBAL_KEY) > $@

$(call slice_stamp,place,$(SLICE_PLACE_KEY)): $(call slice_stamp,global,$(SLICE_GLOBAL_KEY))
	rm -f $(SLICE_RESULTS)/place-*.stamp
	$(SLICE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	rm -f $(SLICE_SUMMARY)
	for mode in flow func mbist shift; do \
	  SLICE_REPORT_MODE=$$mode $(SLICE_REPORT_ENV) \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_HOOKS)/report.tcl RUN_LOG_NAME_STEM=3_report_$$mode || exit 1; \
	done
	grep -A12 'Final congestion report' $(SLICE_LOGS)/3_report_flow.log | tee -a $(SLICE_SUMMARY)
	python3 $(SLICE_HOOKS)/render_placement.py $(SLICE_WORK)/slice_placed.shapes \
	  $(SLICE_WORK)/slice_placed.png $(SLICE_WORK)/slice_rudy.png | tee -a $(SLICE_SUMMARY)
	echo $(SLICE_PLACE_KEY) > $@

# one report session for each mode, on placement estimates or on the SPEF
slice_report = rm -f $(3); \
	for mode in flow func mbist shift; do \
	  SLICE_REPORT_MODE=$$mode SLICE_REPORT_STAGE=$(1) SLICE_REPORT_ODB=$(2) \
	  SLICE_SUMMARY=$(3) SLICE_REPORTS=$(SLICE_WORK)/reports/$(1) $(4) \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_HOOKS)/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_report_$$mode || exit 1; \
	done

$(call slice_stamp,cts,$(SLICE_CTS_KEY)): $(call slice_stamp,place,$(SLICE_PLACE_KEY))
	rm -f $(SLICE_RESULTS)/cts-*.stamp
	$(SLICE_ORFS) do-cts
	echo $(SLICE_CTS_KEY) > $@

$(call SLICE_STAGE_SUMMARY,cts,$(SLICE_CTS_KEY)): $(call slice_stamp,cts,$(SLICE_CTS_KEY))
	$(call slice_report,cts,$(SLICE_RESULTS)/4_cts.odb,$@.tmp)
	grep -E '^SRAM |RSZ-00(32|46)' $(SLICE_LOGS)/4_1_cts.log >> $@.tmp
	mv $@.tmp $@

# Global routing is judged on its own before the detailed route.
$(call slice_stamp,grt,$(SLICE_GRT_KEY)): $(call slice_stamp,cts,$(SLICE_CTS_KEY))
	rm -f $(SLICE_RESULTS)/grt-*.stamp
	SLICE_SUMMARY=$(call SLICE_STAGE_SUMMARY,grt,$(SLICE_GRT_KEY)) \
	  $(SLICE_ORFS) do-5_1_grt POST_GLOBAL_ROUTE_TCL=$(SLICE_HOOKS)/global_route_report.tcl
	grep -A12 'Final congestion report' $(SLICE_LOGS)/5_1_grt.log | tail -13 \
	  >> $(call SLICE_STAGE_SUMMARY,grt,$(SLICE_GRT_KEY))
	echo $(SLICE_GRT_KEY) > $@

$(call slice_stamp,route,$(SLICE_ROUTE_KEY)): $(call slice_stamp,grt,$(SLICE_GRT_KEY))
	rm -f $(SLICE_RESULTS)/route-*.stamp
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	echo $(SLICE_ROUTE_KEY) > $@

$(call slice_stamp,final,$(SLICE_FINAL_KEY)): $(call slice_stamp,route,$(SLICE_ROUTE_KEY))
	rm -f $(SLICE_RESULTS)/final-*.stamp
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	echo $(SLICE_FINAL_KEY) > $@

$(call SLICE_STAGE_SUMMARY,final,$(SLICE_FINAL_KEY)): $(call slice_stamp,final,$(SLICE_FINAL_KEY))
	$(call slice_report,final,$(SLICE_RESULTS)/6_final.odb,$@.tmp,SLICE_REPORT_SPEF=$(SLICE_RESULTS)/6_final.spef)
	mv $@.tmp $@

# Timing views for the top, one corner a session, with the LEF, the netlist
# and the clock insertion that the top balances its slice pins by.
SLICE_VIEWS = $(SLICE_WORK)/views

# Threshold swaps on the routed slice, then the final report and the GDS
# of the variant
$(call slice_eco_stamp,$(SLICE_ECO_KEY)): $(call slice_stamp,final,$(SLICE_FINAL_KEY))
	rm -f $(SLICE_ECO_RESULTS)/eco-*.stamp
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_1_fill.sdc
	SLICE_ECO_INPUT=$(SLICE_RESULTS) SLICE_ECO_OUTPUT=$(SLICE_ECO_RESULTS) \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(SLICE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(call slice_report,eco,$(SLICE_ECO_RESULTS)/6_final.odb,$(SLICE_WORK)/summary-eco-$(SLICE_ECO_KEY).txt.tmp,SLICE_REPORT_SPEF=$(SLICE_ECO_RESULTS)/6_final.spef)
	mv $(SLICE_WORK)/summary-eco-$(SLICE_ECO_KEY).txt.tmp $(SLICE_WORK)/summary-eco-$(SLICE_ECO_KEY).txt
	echo $(SLICE_ECO_KEY) > $@

$(call slice_eco_stamp,abstract-$(SLICE_ABSTRACT_KEY)): $(call slice_eco_stamp,$(SLICE_ECO_KEY))
	rm -f $(SLICE_ECO_RESULTS)/eco-abstract-*.stamp
	for corner in slow fast typical; do \
	  SLICE_VIEW_CORNER=$$corner SLICE_VIEWS=$(SLICE_VIEWS) \
	    $(SLICE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(SLICE_HOOKS)/abstract.tcl RUN_LOG_NAME_STEM=7_abstract_$$corner || exit 1; \
	done
	cat $(SLICE_VIEWS)/tfu_slice_insertion_*.txt > $(SLICE_VIEWS)/tfu_slice_insertion.txt
	echo $(SLICE_ABSTRACT_KEY) > $@

# Layout pictures of the run records, from the placement summary and from
# the final database in a session without a display.
.PHONY: slice-pictures
slice-pictures: $(call slice_eco_stamp,$(SLICE_ECO_KEY))
	cp $(SLICE_WORK)/slice_placed.png runs/tfu_slice_placed.png
	RENDER_ODB=$(SLICE_ECO_RESULTS)/6_final.odb RENDER_PNG=$(abspath runs/tfu_slice_routed.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/render_routed.tcl

# ============================================================================
# Checks
# ============================================================================

# Constraints and supplies of the globally placed slice, one session a mode.
# scripts/ci_slice_place.sh judges the logs.
SLICE_CHECK_MODES := flow func mbist shift

slice-check-place: $(call slice_stamp,global,$(SLICE_GLOBAL_KEY))
	for mode in $(SLICE_CHECK_MODES); do \
	  SLICE_CHECK_MODE=$$mode SLICE_CHECK_ODB=$(SLICE_RESULTS)/3_3_place_gp.odb \
	    $(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_HOOKS)/check_place.tcl RUN_LOG_NAME_STEM=check_$$mode || exit 1; \
	done

# The CI checks of the globally placed slice: constraints, supplies,
# floorplan and scan.
slice-check-floorplan:
	bash scripts/ci_slice_place.sh

# Constraints and taps of the placed slice against the specification's limits.
slice-early: $(call slice_stamp,place,$(SLICE_PLACE_KEY))
	signoff run signoff/tfu_slice.toml --early $(SLICE_RESULTS)/3_place.odb
