# Physical flow of kainji_eq, from RTL to placed and repaired database

BUILD ?= build
BUILD_DIR ?= $(BUILD)/kainji_eq
THREADS ?= 8
FLOW_SDC ?= constraints/func.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/models/")))' 2>/dev/null || ls rtl/*.sv)

export BUILD_DIR THREADS FLOW_SDC RTL_FILES

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
LOG = mkdir -p $(BUILD_DIR)/logs && /usr/bin/time -f '$@: %e s, %M kB' -a -o $(BUILD_DIR)/logs/runtime.txt

.PHONY: synth floorplan pdn place repair

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb
repair: $(BUILD_DIR)/repair.odb

# Liberty, unpacked for the corners and flavours in use
LIB_SOURCES := $(foreach corner,SS FF TT,$(foreach vt,LVT SLVT, \
  $(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib*))))

$(BUILD_DIR)/lib/.unpacked: $(LIB_SOURCES)
	mkdir -p $(BUILD_DIR)/lib
	for lib in $(LIB_SOURCES); do zcat -f $$lib > $(BUILD_DIR)/lib/$$(basename $$lib .gz); done
	touch $@

# stages
$(BUILD_DIR)/synth.v: flow/synth.tcl flow/common.tcl $(RTL_FILES) $(BUILD_DIR)/lib/.unpacked
	$(LOG) yosys -q -l $(BUILD_DIR)/logs/synth.log -c flow/synth.tcl > /dev/null

$(BUILD_DIR)/floorplan.odb: flow/floorplan.tcl flow/common.tcl $(BUILD_DIR)/synth.v
	$(LOG) $(OPENROAD) flow/floorplan.tcl > $(BUILD_DIR)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/floorplan.log; rm -f $@; exit 1; }

$(BUILD_DIR)/pdn.odb: flow/pdn.tcl flow/common.tcl $(BUILD_DIR)/floorplan.odb
	$(LOG) $(OPENROAD) flow/pdn.tcl > $(BUILD_DIR)/logs/pdn.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/pdn.log; rm -f $@; exit 1; }

$(BUILD_DIR)/place.odb: flow/place.tcl flow/common.tcl $(FLOW_SDC) $(BUILD_DIR)/pdn.odb
	$(LOG) $(OPENROAD) flow/place.tcl > $(BUILD_DIR)/logs/place.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/place.log; rm -f $@; exit 1; }

$(BUILD_DIR)/repair.odb: flow/repair.tcl flow/common.tcl $(FLOW_SDC) $(BUILD_DIR)/place.odb
	$(LOG) $(OPENROAD) flow/repair.tcl > $(BUILD_DIR)/logs/repair.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/repair.log; rm -f $@; exit 1; }
