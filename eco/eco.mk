# Release 1.3: the soft-value scale as a functional ECO on release 1.2's routed database
#
# The patches apply to a copy of the tree, the copy's RTL is synthesized with the frozen script,
# and the ECO stage edits release 1.2's final.odb into build/eco/kainji_eq/final.odb.

ECO_BUILD = $(BUILD)/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_DIR = $(ECO_BUILD)/kainji_eq
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch
ECO_TREE = rtl model tb tests design.json
ECO_CONFIG = signoff/kainji_eq_eco.toml
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(filter-out rtl/models/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')))
ECO_LIBERTY = $(wildcard $(BUILD_DIR)/lib/*_SS_*.lib)
OPENROAD_PYTHON = openroad -python -no_init -no_splash -exit
ECO_RUN = mkdir -p $(ECO_DIR)/logs && BUILD_DIR=$(ECO_DIR) RELEASE_DIR=$(BUILD_DIR) \
  /usr/bin/time -f '$@: %e s, %M kB' -a -o $(ECO_DIR)/logs/runtime.txt

.PHONY: eco-src eco-synth eco-cones eco-place eco-route eco-final eco-gds eco-views eco-views-release \
  eco-bench eco-mutants eco-signoff eco-cases-check eco-model-check eco-picture eco-report eco-frozen \
  eco-prove

define eco_stamp
	@mkdir -p $(ECO_STAMPS)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# patched copy
$(ECO_STAMPS)/src.sum: $(ECO_PATCHES) $(shell find $(ECO_TREE) -type f 2>/dev/null | sort) FORCE
	$(eco_stamp)

eco-src: $(ECO_SRC)/.patched
$(ECO_SRC)/.patched: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREE) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-model-check: eco-src
	cd $(ECO_SRC) && $(PYTHON) tests/test_model.py

eco-cases-check: eco-src
	rm -rf $(ECO_BUILD)/cases
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py --out $(abspath $(ECO_BUILD))/cases
	diff -r -q -x README.md -x prove_cone -x corner_check $(ECO_SRC)/tests/cases $(ECO_BUILD)/cases

# patched netlist, from the frozen synthesis script
eco-synth: $(ECO_DIR)/synth.v
$(ECO_DIR)/synth.v: $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory ECO_INNER=1 BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_DIR)/synth.v

# cones cut at proved equal nets
eco-cones: $(ECO_DIR)/cones/edits.tcl
$(ECO_STAMPS)/cones.sum: eco/cones.py $(BUILD_DIR)/final.v $(ECO_DIR)/synth.v FORCE
	$(eco_stamp)
$(ECO_DIR)/cones/edits.tcl: $(ECO_STAMPS)/cones.sum $(BUILD_DIR)/lib/.unpacked
	rm -rf $(ECO_DIR)/cones
	$(ECO_RUN) $(PYTHON) eco/cones.py --released $(BUILD_DIR)/final.v --patched $(ECO_DIR)/synth.v \
	  --liberty $(ECO_LIBERTY) --out $(ECO_DIR)/cones > $(ECO_DIR)/logs/cones.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/cones.log; exit 1; }
	grep "^cones:" $(ECO_DIR)/logs/cones.log

# edits, placement and guides
eco-place: $(ECO_DIR)/eco_guided.odb
$(ECO_STAMPS)/place.sum: eco/apply.tcl flow/common.tcl $(FLOW_SDC) $(BUILD_DIR)/final.odb FORCE
	$(eco_stamp)
$(ECO_DIR)/eco_guided.odb: $(ECO_STAMPS)/place.sum $(ECO_DIR)/cones/edits.tcl $(BUILD_DIR)/final.spef
	$(ECO_RUN) $(OPENROAD) eco/apply.tcl > $(ECO_DIR)/logs/apply.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/apply.log; rm -f $@; exit 1; }
	grep "^eco" $(ECO_DIR)/logs/apply.log

# detailed route
# ECO_ROUTE=held (the default) routes only the changed nets, in a scratch database in which every
# other signal net is held as special wiring (eco/route_held.py). A round whose markers name
# nets, or whose held corners clash with routed wires (eco/corner_check.py), asks for the next
# round (exit code 3), up to ECO_ROUTE_ROUNDS, which routes only those nets again and holds the rest.
# ECO_ROUTE=tcl runs eco/route.tcl on the database itself: there ECO_ROUTE_ALL=1 routes every signal net again from its guides, and
# with 0 only the changed nets are routed, an attempt that stops at pins without access point names
# them in its log, and the next attempt unwires their nets as well. Every attempt keeps its log.
eco-route: $(ECO_DIR)/eco_routed.odb
ECO_ROUTE ?= held
ECO_ROUTE_ALL ?= 1
ECO_ROUTE_ATTEMPTS ?= 4
ECO_PINS = $(ECO_DIR)/reports/eco_unheld_pins.txt
ECO_ROUTE_ROUNDS ?= 20
ifeq ($(ECO_ROUTE),held)
# ECO_ROUTE_FIRST_ROUND=N resumes at round N from the database and the net list that round N-1 wrote.
ECO_ROUTE_FIRST_ROUND ?= 1
$(ECO_STAMPS)/route.sum: eco/route_held.py eco/corner_check.py FORCE
	$(eco_stamp)
$(ECO_DIR)/eco_routed.odb: $(ECO_DIR)/eco_guided.odb $(ECO_STAMPS)/route.sum
	rm -f $@
	@if [ $(ECO_ROUTE_FIRST_ROUND) -eq 1 ]; then \
	  rm -f $(ECO_DIR)/reports/eco_released_nets.txt $(ECO_DIR)/reports/eco_reroute_round*.txt $(ECO_DIR)/held/round*.odb; \
	elif [ ! -s $(ECO_DIR)/reports/eco_reroute_round$(ECO_ROUTE_FIRST_ROUND).txt ] \
	    || [ ! -s $(ECO_DIR)/held/round$$(($(ECO_ROUTE_FIRST_ROUND) - 1)).odb ]; then \
	  echo "eco route: nothing to resume round $(ECO_ROUTE_FIRST_ROUND) from"; exit 1; fi
	@for round in $$(seq $(ECO_ROUTE_FIRST_ROUND) $(ECO_ROUTE_ROUNDS)); do \
	  log=$(ECO_DIR)/logs/route_held_$$round.log; \
	  export ECO_ROUTE_ROUND=$$round ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS); \
	  $(ECO_RUN) $(OPENROAD_PYTHON) eco/route_held.py > $$log 2>&1; status=$$?; \
	  grep "^eco route" $$log; \
	  if [ $$status -eq 0 ] && [ -s $@ ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -20 $$log; rm -f $@; exit 1; fi; \
	done; \
	echo "eco route: round $(ECO_ROUTE_ROUNDS) asked for another round"; exit 1
else
$(ECO_STAMPS)/route.sum: eco/route.tcl FORCE
	$(eco_stamp)
$(ECO_DIR)/eco_routed.odb: $(ECO_DIR)/eco_guided.odb $(ECO_STAMPS)/route.sum
	rm -f $(ECO_PINS) $@
	@export ECO_ROUTE_ALL=$(ECO_ROUTE_ALL); \
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  echo "eco route: attempt $$attempt"; \
	  log=$(ECO_DIR)/logs/route_$$attempt.log; \
	  $(ECO_RUN) $(OPENROAD) eco/route.tcl > $$log 2>&1 && { grep "^eco route" $$log | tail -1; exit 0; }; \
	  sed -n 's/.*Pin \(.*\) does not have access point.*/\1/p' $$log | sort -u > $(ECO_PINS).new; \
	  if [ ! -s $(ECO_PINS).new ]; then tail -20 $$log; rm -f $(ECO_PINS).new; exit 1; fi; \
	  echo "eco route: no access point at $$(wc -l < $(ECO_PINS).new) pins"; \
	  cat $(ECO_PINS).new >> $(ECO_PINS); rm $(ECO_PINS).new; \
	done; \
	echo "eco route: still no access after $(ECO_ROUTE_ATTEMPTS) attempts"; exit 1
endif

# supplies, final database, netlist and extraction, as in the release's ECO stage, then SLVT
# swaps on the paths that the extracted wires leave under 2 ps
eco-final: $(ECO_DIR)/final.odb
$(ECO_STAMPS)/final.sum: flow/eco_finish.tcl eco/fix.tcl FORCE
	$(eco_stamp)
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_routed.odb $(ECO_STAMPS)/final.sum
	$(ECO_RUN) $(OPENROAD) flow/eco_finish.tcl > $(ECO_DIR)/logs/finish.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/finish.log; rm -f $@; exit 1; }
	$(ECO_RUN) $(OPENROAD) eco/fix.tcl > $(ECO_DIR)/logs/fix.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/fix.log; rm -f $@; exit 1; }
	grep "^eco fix: [0-9r]" $(ECO_DIR)/logs/fix.log

# GDS and views, by the release's rules with the ECO database and folder
ECO_VIEWS = $(MAKE) --no-print-directory ECO_INNER=1 VIEWS_DB=$(ECO_DIR)/final.odb VIEWS_OUT=$(ECO_DIR)

eco-gds: $(ECO_DIR)/final.odb
	$(ECO_VIEWS) gds

eco-views: $(ECO_DIR)/final.odb
	$(ECO_VIEWS) views

eco-views-release: $(ECO_DIR)/final.odb
	$(ECO_VIEWS) RELEASE_DIR=views/1.3 views-release

# sign-off groups of the ECO configuration that need only the patched copy
eco-bench: eco-src
	$(BENCH_NICE) signoff run $(ECO_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff-eco-bench

eco-mutants: eco-src
	$(BENCH_NICE) signoff run $(ECO_CONFIG) --only mutants --out $(BUILD)/signoff-eco-mutants

# full sign-off of the ECO database and the own checks on it
# The scan and four-state runs are called directly, so that their output stays under build/eco.
ECO_CHECKS = $(MAKE) --no-print-directory ECO_INNER=1 BUILD_DIR=$(ECO_DIR) ODB=$(ECO_DIR)/final.odb CHECK_DIR=$(ECO_BUILD)/checks

eco-signoff: eco-gds eco-views eco-src
	@status=0; \
	$(SIGNOFF_LOCK) signoff run $(ECO_CONFIG) --out $(BUILD)/signoff-eco -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	SIMULATOR=$(SCAN_SIMULATOR) THREADS=$(SCAN_THREADS) sh tests/scan/run.sh $(ECO_DIR)/final.v \
	  $(ECO_DIR)/scan_chains.txt $(ECO_BUILD)/scan-sim || { echo "FAIL  own check scan-sim (ECO)"; status=1; }; \
	sh $(ECO_SRC)/tests/four_state/run.sh $(abspath $(ECO_BUILD))/four-state $(FOUR_STATE_DEFINES) \
	  -- $(FOUR_STATE_PLUSARGS) || { echo "FAIL  own check four-state (ECO)"; status=1; }; \
	for check in check-shares check-clocks check-floorplan-final; do \
	  $(ECO_CHECKS) $$check || { echo "FAIL  own check $$check (ECO)"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-prove || { echo "FAIL  own check eco-prove (ECO)"; status=1; }; \
	exit $$status

# Own proof of the registers whose next state sign-off's equiv leaves undecided (the pending row
# of signoff/pending says why): the cone of each, cut from the final and the synthesised netlist,
# collapsed into BDDs by ABC. A second run inverts the D driver of the synthesised cone and must
# fail, so the proof is seen to catch a difference.
ECO_PROVE_REGISTERS = u_ffe.g_coeff[1].u_update.product_sum[0]
ECO_PROVE_LIBERTY = $(ECO_LIBERTY) $(foreach name,fakeram_256x64 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
ECO_PROVE = $(PYTHON) eco/prove_cone.py --first $(ECO_DIR)/final.v --second $(ECO_DIR)/synth.v \
  --liberty $(ECO_PROVE_LIBERTY) --macro fakeram_256x64 fakeregfile_128x64

eco-prove: $(ECO_DIR)/final.odb
	@mkdir -p $(ECO_BUILD)/prove; status=0; \
	for register in $(ECO_PROVE_REGISTERS); do \
	  out=$(ECO_BUILD)/prove/$$(echo $$register | tr -c 'A-Za-z0-9_\n' '_'); \
	  $(ECO_PROVE) --register "$$register" --out $$out > $$out.log 2>&1 || status=1; \
	  grep "^prove_cone:\|i/o" $$out.log; \
	  if $(ECO_PROVE) --register "$$register" --out $$out-mutated --mutate > $$out-mutated.log 2>&1; then \
	    echo "prove_cone: FAIL: $$register: the inverted D driver was not caught"; status=1; \
	  else \
	    grep "^prove_cone: \(output\|FAIL\)" $$out-mutated.log; \
	    grep -q "ABC answered \['SATISFIABLE'\]" $$out-mutated.log || { echo "prove_cone: the mutated run failed for another reason"; status=1; }; \
	  fi; \
	done; \
	exit $$status

# generated: the [frozen] table of the ECO configuration, with the swept gates and the new flops
eco-frozen: $(ECO_DIR)/final.odb
	$(PYTHON) eco/frozen_table.py --released $(BUILD_DIR)/final.v --eco $(ECO_DIR)/final.v \
	  --start build/kainji_eq/final.odb > signoff/kainji_eq_eco_frozen.toml

# generated: the routed ECO block with its new cells marked, for the README
eco-picture: $(ECO_DIR)/final.odb
	$(PYTHON) eco/plot_eco.py $(ECO_DIR)/final.odb $(BUILD_DIR)/final.odb doc/img/eco.svg

# slack at the changed endpoints before and after, and the worst paths through the new cells
eco-report: $(ECO_DIR)/final.odb
	BUILD_DIR=$(ECO_DIR) REPORT_DB=$(BUILD_DIR)/final.odb REPORT_SPEF=$(BUILD_DIR)/final.spef REPORT_LABEL=release \
	  $(OPENROAD) eco/report.tcl > $(ECO_DIR)/logs/report_release.log 2>&1 || { tail -20 $(ECO_DIR)/logs/report_release.log; exit 1; }
	BUILD_DIR=$(ECO_DIR) REPORT_DB=$(ECO_DIR)/final.odb REPORT_SPEF=$(ECO_DIR)/final.spef REPORT_LABEL=eco \
	  $(OPENROAD) eco/report.tcl > $(ECO_DIR)/logs/report_eco.log 2>&1 || { tail -20 $(ECO_DIR)/logs/report_eco.log; exit 1; }
	grep -h "^eco report" $(ECO_DIR)/logs/report_release.log $(ECO_DIR)/logs/report_eco.log
