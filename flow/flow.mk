# Physical flow of kainji_eq, from RTL to the routed database

BUILD ?= build
BUILD_DIR ?= $(BUILD)/kainji_eq
THREADS ?= 8
FLOW_SDC ?= constraints/func.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/models/")))' 2>/dev/null || ls rtl/*.sv)

export BUILD_DIR THREADS FLOW_SDC RTL_FILES

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
LOG = mkdir -p $(BUILD_DIR)/logs && /usr/bin/time -f '$@: %e s, %M kB' -a -o $(BUILD_DIR)/logs/runtime.txt

.PHONY: synth scan floorplan pdn place repair cts grt route final

synth: $(BUILD_DIR)/synth.v
scan: $(BUILD_DIR)/scan.odb
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
repair: $(BUILD_DIR)/repair.odb
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb
route: $(BUILD_DIR)/route.odb
final: $(BUILD_DIR)/final.odb

# Liberty, unpacked for the corners and flavours in use
LIB_SOURCES := $(foreach corner,SS FF TT,$(foreach vt,LVT SLVT, \
  $(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib*))))

$(BUILD_DIR)/lib/.unpacked: $(LIB_SOURCES)
	mkdir -p $(BUILD_DIR)/lib
	for lib in $(LIB_SOURCES); do zcat -f $$lib > $(BUILD_DIR)/lib/$$(basename $$lib .gz); done
	touch $@

# stages
# A stage reruns when the content of its scripts and inputs changes, not their dates, because
# every checkout is laid anew. Its stamp holds the checksums and is rewritten only when they differ.
STAMPS = $(BUILD_DIR)/stamps
define stamp
	@mkdir -p $(STAMPS)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define stage
	$(LOG) $(OPENROAD) flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/$(1).log; rm -f $@; exit 1; }
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sum: flow/synth.tcl flow/common.tcl $(RTL_FILES) FORCE
	$(stamp)
$(STAMPS)/scan.sum: flow/scan.tcl flow/common.tcl FORCE
	$(stamp)
$(STAMPS)/floorplan.sum: flow/floorplan.tcl flow/common.tcl FORCE
	$(stamp)
$(STAMPS)/pdn.sum: flow/pdn.tcl flow/common.tcl FORCE
	$(stamp)
$(STAMPS)/place.sum: flow/place.tcl flow/common.tcl $(FLOW_SDC) FORCE
	$(stamp)
$(STAMPS)/repair.sum: flow/repair.tcl flow/common.tcl $(FLOW_SDC) FORCE
	$(stamp)
$(STAMPS)/cts.sum: flow/cts.tcl flow/common.tcl $(FLOW_SDC) FORCE
	$(stamp)
$(STAMPS)/grt.sum: flow/grt.tcl flow/common.tcl $(FLOW_SDC) FORCE
	$(stamp)
$(STAMPS)/route.sum: flow/route.tcl flow/common.tcl FORCE
	$(stamp)
$(STAMPS)/eco.sum: flow/eco.tcl flow/eco_route.tcl flow/eco_finish.tcl flow/extract.tcl flow/common.tcl $(FLOW_SDC) FORCE
	$(stamp)

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sum $(BUILD_DIR)/lib/.unpacked
	$(LOG) yosys -q -l $(BUILD_DIR)/logs/synth.log -c flow/synth.tcl > /dev/null

$(BUILD_DIR)/scan.odb: $(STAMPS)/scan.sum $(BUILD_DIR)/synth.v
	$(call stage,scan)

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan.sum $(BUILD_DIR)/scan.odb
	$(call stage,floorplan)

$(BUILD_DIR)/pdn.odb: $(STAMPS)/pdn.sum $(BUILD_DIR)/floorplan.odb
	$(call stage,pdn)

$(BUILD_DIR)/place.odb: $(STAMPS)/place.sum $(BUILD_DIR)/pdn.odb
	$(call stage,place)

$(BUILD_DIR)/repair.odb: $(STAMPS)/repair.sum $(BUILD_DIR)/place.odb
	$(call stage,repair)

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts.sum $(BUILD_DIR)/repair.odb
	$(call stage,cts)

$(BUILD_DIR)/grt.odb: $(STAMPS)/grt.sum $(BUILD_DIR)/cts.odb
	$(call stage,grt)

$(BUILD_DIR)/route.odb: $(STAMPS)/route.sum $(BUILD_DIR)/grt.odb
	$(call stage,route)

$(BUILD_DIR)/final.odb: $(STAMPS)/eco.sum $(BUILD_DIR)/route.odb
	$(call stage,eco)
