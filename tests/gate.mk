# Gate-level scan shift and four-state reset runs
BUILD ?= build
NETLIST ?= $(BUILD)/kainji_eq/final.v
CHAINS ?= $(BUILD)/kainji_eq/scan_chains.txt
SCAN_SIMULATOR ?= verilator
SCAN_THREADS ?= 4
FOUR_STATE_DEFINES ?=
FOUR_STATE_PLUSARGS ?=

.PHONY: scan-sim four-state

scan-sim:
	SIMULATOR=$(SCAN_SIMULATOR) THREADS=$(SCAN_THREADS) \
	  sh tests/scan/run.sh $(NETLIST) $(CHAINS) $(BUILD)/scan-sim

four-state:
	sh tests/four_state/run.sh $(BUILD)/four-state $(FOUR_STATE_DEFINES) -- $(FOUR_STATE_PLUSARGS)
