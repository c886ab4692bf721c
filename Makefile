# ============================================================================
# Makefile : DIKDIK-TFU build, checks and sign-off
# ============================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

.PHONY: all cases check-model model bench check-x scan-shift flat-timing check-targets mutants ir-maps ci clean

all: ci

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

check-model:
	$(PYTHON) model/test_model.py

# Murphi models of the miss protocol, outside CI
model:
	bash model/murphi/run.sh

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/tfu_top.toml --only lock,design,bench --out build/signoff/bench

check-x:
	bash scripts/check_x.sh

# own checks beside sign-off
LEVEL ?= tfu_slice

scan-shift:
	bash scripts/scan_shift.sh $(LEVEL)

flat-timing:
	sta -no_init -no_splash -exit scripts/flat_timing.tcl

check-targets:
	python3 scripts/check_targets.py

mutants:
	$(SIGNOFF) run signoff/tfu_top.toml --only mutants -j $(JOBS) --out build/signoff/mutants

# IR drop map of each rail from the sign-off runs' IR folders
IR_SLICE ?= build/signoff/tfu_slice/ir
IR_TOP   ?= build/signoff/tfu_top/ir

ir-maps:
	$(PYTHON) scripts/ir_map.py $(IR_SLICE) signoff/tfu_slice.limits.toml runs/tfu_slice_ir
	$(PYTHON) scripts/ir_map.py $(IR_TOP) signoff/tfu_top.limits.toml runs/tfu_top_ir

# ----------------------------------------------------------------------------
# Flow (stages keyed on the content of their inputs)
# ----------------------------------------------------------------------------

-include flow/slice.mk
-include flow/top.mk

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

.PHONY: signoff handoff

# Both levels to GDS, both sign-off runs and the own checks, outside CI.
# Every step runs, and the target fails if any of them did.
signoff:
	SIGNOFF_JOBS=$(JOBS) bash scripts/signoff_all.sh

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level into build/handoff,
# from the layouts and sign-off runs already made. The top's layout is the
# ECO variant unless TOP_VARIANT names another.
TOP_VARIANT ?= eco

handoff:
	TOP_VARIANT=$(TOP_VARIANT) bash scripts/handoff.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/flow build/signoff
