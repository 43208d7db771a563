# Kainji-EQ build and checks
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/kainji_eq.toml
SIGNOFF_FLAGS ?=

.PHONY: all test model-check cases cases-check unit prove-check corner-check pin-spacing-check bench mutants early layout-check power-sources picture worst-paths clean signoff

all: repair

include flow/flow.mk
include tests/gate.mk
include flow/checks.mk
include flow/views.mk

# reference model
model-check:
	$(PYTHON) tests/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases
	diff -r -q -x README.md -x prove_cone -x corner_check -x pin_spacing tests/cases $(BUILD)/cases

# unit benches
unit:
	sh tests/unit/run_idle.sh $(BUILD)/unit

# self-test of the ECO's own cone proof on small hand-written netlists
prove-check:
	sh tests/prove_cone/run.sh $(BUILD)/prove-check

corner-check:
	sh tests/corner_check/run.sh $(BUILD)/corner-check

# self-test of the views' pin spacing check on two hand-written LEFs
pin-spacing-check:
	PYTHON=$(PYTHON) sh tests/pin_spacing/run.sh $(BUILD)/pin-spacing-check

# sign-off groups
bench:
	$(BENCH_NICE) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff-bench

mutants:
	$(BENCH_NICE) signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff-mutants

early: repair
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/kainji_eq/repair.odb --out $(BUILD)/signoff-early

layout-check: repair
	$(PYTHON) flow/check_floorplan.py $(BUILD)/kainji_eq

# full sign-off of the routed and streamed block, then the project's own checks
# Sign-off's rebuilt check compares views/ with the views built from this database, so they are
# built first: run r15, from an empty build folder, stopped that check on a missing LEF.
SIGNOFF_JOBS ?= $(THREADS)
signoff: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in scan-sim four-state check-shares check-clocks check-floorplan-final; do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL  own check $$check"; status=1; }; \
	done; \
	exit $$status

# the command that CI runs
# The flow to the repaired database is the longest branch: it comes first, so that synthesis starts
# at once, and the sign-off benches beside it run at a lower priority, so that they take only the
# cores that the flow leaves.
test: BENCH_NICE = nice -n 10
test: early layout-check model-check cases-check pin-spacing-check unit four-state bench mutants

clean:
	rm -rf $(BUILD)/kainji_eq $(BUILD)/signoff-* $(BUILD)/cases $(BUILD)/unit $(BUILD)/scan-sim $(BUILD)/four-state

# generated: SoC connection points for the IR analysis, from the power grid
power-sources: pdn
	$(PYTHON) flow/power_sources.py $(BUILD)/kainji_eq/pdn.odb signoff/power_sources.toml

# generated: placement picture of the final database by unit, for the README
picture: $(BUILD_DIR)/final.odb
	$(PYTHON) flow/plot_place.py $(BUILD_DIR)/final.odb doc/img/place.svg

# five worst setup paths at SS and hold paths at FF by unit, from the last sign-off run
worst-paths:
	$(PYTHON) flow/worst_paths.py $(BUILD)/signoff
