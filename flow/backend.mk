# Back end of the flow: clock tree, routing, finishing, hand-off views
# Included by the Makefile after its stage macros.

include tools/backend.mk

VIEW_CORNERS := SS TT FF
CLOCK_MODES := func shift
FINAL := $(BUILD)/final
VIEWS := $(BUILD)/views
BACKEND_COMMON := $(STAGE_COMMON) flow/backend.tcl constraints/func.sdc

.PHONY: cts route finish gds views clock-report layout

# Clock tree
$(BUILD)/stamps/cts.sha: $(BUILD)/6_place.odb FORCE
	$(call stamp,$(BUILD)/6_place.odb flow/cts.tcl flow/scan_reorder.tcl tools/hooks/cts.tcl $(BACKEND_COMMON),$(tool_versions))

$(BUILD)/7_cts.odb: $(BUILD)/stamps/cts.sha
	$(call layout_stage,cts)

cts: $(BUILD)/7_cts.odb

# Routing
$(BUILD)/stamps/route.sha: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$(BUILD)/7_cts.odb flow/route.tcl tools/hooks/route.tcl $(BACKEND_COMMON),$(tool_versions))

$(BUILD)/8_route.odb: $(BUILD)/stamps/route.sha
	$(call layout_stage,route)

route: $(BUILD)/8_route.odb

# Fill, final database, DEF, netlist and SPEF
$(BUILD)/stamps/finish.sha: $(BUILD)/8_route.odb FORCE
	$(call stamp,$(BUILD)/8_route.odb flow/finish.tcl tools/hooks/finish.tcl $(BACKEND_COMMON),$(tool_versions))

$(FINAL)/ruhr_ime.def: $(BUILD)/stamps/finish.sha
	$(call layout_stage,finish)

finish: $(FINAL)/ruhr_ime.def

# GDS
$(BUILD)/stamps/gds.sha: $(FINAL)/ruhr_ime.def FORCE
	$(call stamp,$(FINAL)/ruhr_ime.def $(FINAL)/layout_views.json scripts/merge_gds.py,$(shell python3 -c 'import klayout; print(klayout.__version__)'))

$(FINAL)/ruhr_ime.gds: $(BUILD)/stamps/gds.sha
	@echo "Streaming the GDS, log in $(BUILD)/logs/gds.log"
	@$(TIME) -o $(BUILD)/logs/gds.time python3 scripts/merge_gds.py $(FINAL)/layout_views.json $@ > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/gds.log; echo "gds failed"; exit 1; }
	@cat $(BUILD)/logs/gds.time

gds: $(FINAL)/ruhr_ime.gds

# LEF and one Liberty view for each corner, each in a session of its own
$(BUILD)/stamps/views.sha: $(FINAL)/ruhr_ime.def FORCE
	$(call stamp,$(FINAL)/ruhr_ime.def $(FINAL)/ruhr_ime.spef flow/views.tcl $(BACKEND_COMMON),$(VIEW_CORNERS) $(tool_versions))

$(VIEWS)/ruhr_ime.lef: $(BUILD)/stamps/views.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "Writing the $$corner views, log in $(BUILD)/logs/views_$$corner.log"; \
	  $(TIME) -o $(BUILD)/logs/views_$$corner.time $(call run_view,$$corner) > $(BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(BUILD)/logs/views_$$corner.log; echo "views $$corner failed"; exit 1; }; \
	  cat $(BUILD)/logs/views_$$corner.time; \
	done

views: $(VIEWS)/ruhr_ime.lef

# Clock trees of the final layout at each mode and corner
clock-report: $(FINAL)/ruhr_ime.def
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "Measuring the clock trees in $$mode at $$corner, log in $(BUILD)/logs/clock_$${mode}_$$corner.log"; \
	  $(call run_clock_report,$$mode,$$corner,$(FINAL)) > $(BUILD)/logs/clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h -E "^(FAIL|clock_report)" $(BUILD)/logs/clock_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "clock-report failed"; exit 1; fi

layout: gds views clock-report
