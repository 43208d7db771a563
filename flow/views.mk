# GDS and hand-off views of kainji_eq

VIEWS_DB ?= $(BUILD_DIR)/final.odb
VIEWS_OUT ?= $(BUILD_DIR)
VIEWS_DIR = $(VIEWS_OUT)/views
VIEWS_SPEF = $(VIEWS_DIR)/kainji_eq.spef
VIEWS_CORNERS = SS TT FF

# A placed database has no tree and no wires. With VIEWS_ROUTED=0 its views are timed with ideal
# clocks and placement estimates, and no SPEF is needed.
VIEWS_ROUTED ?= 1
ifeq ($(VIEWS_ROUTED),1)
VIEWS_PARASITICS = $(VIEWS_SPEF)
endif

export VIEWS_DB VIEWS_ROUTED VIEWS_SPEF

VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/kainji_eq_$(corner).lib)
# the LEF first, since check_views.py holds the others to it
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/kainji_eq.,lef v sdc spef) $(VIEWS_LIBS)
VIEWS_SCRIPTS = flow/views.tcl flow/common.tcl

.PHONY: gds views layout-picture

gds: $(VIEWS_OUT)/final.gds
views: $(VIEWS_FILES)
	$(PYTHON) flow/check_views.py $(VIEWS_FILES)
layout-picture: $(VIEWS_DIR)/layout.png

# one openroad session for view $(1), with more variables in $(2)
define run_view
	@mkdir -p $(dir $@) $(VIEWS_OUT)/logs
	rm -f $@
	VIEW=$(1) VIEW_FILE=$@ $(2) /usr/bin/time -f '$@: %e s, %M kB' -a -o $(VIEWS_OUT)/logs/runtime.txt \
	  $(OPENROAD) flow/views.tcl > $(VIEWS_OUT)/logs/$(notdir $@).log 2>&1 && test -s $@ \
	  || { tail -20 $(VIEWS_OUT)/logs/$(notdir $@).log; rm -f $@; exit 1; }
endef

# stream
$(VIEWS_OUT)/final.def: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call run_view,def)

$(VIEWS_OUT)/final.gds: $(VIEWS_OUT)/final.def flow/gds.py
	rm -f $@
	/usr/bin/time -f '$@: %e s, %M kB' -a -o $(VIEWS_OUT)/logs/runtime.txt \
	  $(PYTHON) flow/gds.py $< $@ > $(VIEWS_OUT)/logs/gds.log 2>&1 \
	  || { grep -v "^\[INFO\] '" $(VIEWS_OUT)/logs/gds.log | tail -20; rm -f $@; exit 1; }
	grep -E "^(PASS|FAIL)|vias$$|bytes" $(VIEWS_OUT)/logs/gds.log

$(VIEWS_DIR)/layout.png: $(VIEWS_OUT)/final.gds flow/plot_layout.py
	@mkdir -p $(dir $@)
	$(PYTHON) flow/plot_layout.py $< $@

# views
$(VIEWS_DIR)/kainji_eq.lef: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call run_view,lef)

$(VIEWS_DIR)/kainji_eq.v: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call run_view,verilog)

$(VIEWS_DIR)/kainji_eq.spef: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call run_view,spef)

$(VIEWS_DIR)/kainji_eq.sdc: $(VIEWS_DB) $(VIEWS_SCRIPTS) $(FLOW_SDC) $(VIEWS_PARASITICS) $(BUILD_DIR)/lib/.unpacked
	$(call run_view,sdc)

$(VIEWS_DIR)/kainji_eq_%.lib: $(VIEWS_DB) $(VIEWS_SCRIPTS) constraints/views.sdc constraints/func.sdc \
  $(VIEWS_PARASITICS) $(BUILD_DIR)/lib/.unpacked
	$(call run_view,lib,VIEW_CORNER=$*)
