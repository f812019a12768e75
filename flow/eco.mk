# Release 1.1: counter clear as an ECO on the release 1.0 layout
# Included by the Makefile after the back end. Release 1.0's sources stay
# untouched: the patches in eco/ apply to a copy in $(ECO_BUILD)/src.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv rtl/*.vlt rtl/macros/*.sv tests/*.sv tests/*.f tests/unit/* tests/cases/* tests/scan/* tests/xprop/*))

.PHONY: eco-source

# Patched copy of the sources
$(ECO_BUILD)/stamps/source.sha: FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES),)

$(ECO_SRC)/applied.txt: $(ECO_BUILD)/stamps/source.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch to $(ECO_SRC)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > /dev/null \
	    || { echo "$$patch does not apply to release 1.0's sources"; exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

eco-source: $(ECO_SRC)/applied.txt

include tools/eco.mk

ECO_RTL_SOURCES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))
ECO_FINAL := $(ECO_BUILD)/final

.PHONY: eco-synth eco-target eco-layout eco-clock-report

# Run one ECO stage with its log
define eco_stage
	@echo "Running $(1), log in $(ECO_BUILD)/logs/$(1).log"
	@$(TIME) -o $(ECO_BUILD)/logs/$(1).time $(call run_eco_stage,$(1)) > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/logs/$(1).log; echo "$(1) failed"; exit 1; }
	@cat $(ECO_BUILD)/logs/$(1).time
endef

define eco_stamp
	@mkdir -p $(@D) $(ECO_BUILD)/logs
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of ECO $(basename $(@F)) changed"; fi
endef

# Synthesis of the patched RTL
$(ECO_BUILD)/stamps/synth.sha: $(ECO_SRC)/applied.txt FORCE
	$(call eco_stamp,$(ECO_RTL_SOURCES) tools/synth.tcl tools/eco.mk flow/settings.tcl constraints/func.sdc,ROUND_UNITS=$(ROUND_UNITS) $(tool_versions))

$(ECO_BUILD)/synth/ruhr_ime.v: $(ECO_BUILD)/stamps/synth.sha
	@echo "Running synthesis of the patched RTL, log in $(ECO_BUILD)/logs/synth.log"
	@rm -rf $(ECO_BUILD)/synth/stages
	@$(TIME) -o $(ECO_BUILD)/logs/synth.time $(run_eco_synth) > $(ECO_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/logs/synth.log; echo "ECO synthesis failed"; exit 1; }
	@cat $(ECO_BUILD)/logs/synth.time
	@grep -h "FLOW-040" $(ECO_BUILD)/logs/synth.log || true

eco-synth: $(ECO_BUILD)/synth/ruhr_ime.v

# Patched netlist with release 1.0's scan flops and chains
$(ECO_BUILD)/stamps/eco_netlist.sha: $(ECO_BUILD)/synth/ruhr_ime.v FORCE
	$(call eco_stamp,$(ECO_BUILD)/synth/ruhr_ime.v flow/eco_netlist.tcl $(STAGE_COMMON) tools/eco.mk,$(tool_versions))

$(ECO_BUILD)/2_floorplan.odb: $(ECO_BUILD)/stamps/eco_netlist.sha
	$(call eco_stage,eco_netlist)

$(ECO_BUILD)/stamps/scan_swap.sha: $(ECO_BUILD)/2_floorplan.odb FORCE
	$(call eco_stamp,$(ECO_BUILD)/2_floorplan.odb flow/scan_swap.tcl $(STAGE_COMMON) tools/eco.mk,$(tool_versions))

$(ECO_BUILD)/3_scan.odb: $(ECO_BUILD)/stamps/scan_swap.sha
	$(call eco_stage,scan_swap)

$(ECO_BUILD)/stamps/eco_stitch.sha: $(ECO_BUILD)/3_scan.odb $(FINAL)/ruhr_ime.def FORCE
	$(call eco_stamp,$(ECO_BUILD)/3_scan.odb $(BUILD)/scan_chains.txt flow/eco_stitch.tcl $(STAGE_COMMON) tools/eco.mk,$(tool_versions))

$(ECO_BUILD)/4_target.odb: $(ECO_BUILD)/stamps/eco_stitch.sha
	$(call eco_stage,eco_stitch)

eco-target: $(ECO_BUILD)/4_target.odb

# ECO on release 1.0's finished layout
$(ECO_BUILD)/stamps/eco_layout.sha: $(ECO_BUILD)/4_target.odb $(FINAL)/ruhr_ime.def FORCE
	$(call eco_stamp,$(ECO_BUILD)/4_target.odb $(FINAL)/ruhr_ime.def flow/eco_layout.tcl tools/hooks/eco_layout.tcl $(BACKEND_COMMON) tools/eco.mk,$(tool_versions))

$(ECO_FINAL)/ruhr_ime.def: $(ECO_BUILD)/stamps/eco_layout.sha
	$(call eco_stage,eco_layout)
	@grep -h "^ECO changes" $(ECO_BUILD)/logs/eco_layout.log

$(ECO_BUILD)/stamps/gds.sha: $(ECO_FINAL)/ruhr_ime.def FORCE
	$(call eco_stamp,$(ECO_FINAL)/ruhr_ime.def $(ECO_FINAL)/layout_views.json scripts/merge_gds.py,$(shell python3 -c 'import klayout; print(klayout.__version__)'))

$(ECO_FINAL)/ruhr_ime.gds: $(ECO_BUILD)/stamps/gds.sha
	@echo "Streaming the ECO's GDS, log in $(ECO_BUILD)/logs/gds.log"
	@$(TIME) -o $(ECO_BUILD)/logs/gds.time python3 scripts/merge_gds.py $(ECO_FINAL)/layout_views.json $@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/logs/gds.log; echo "ECO gds failed"; exit 1; }
	@cat $(ECO_BUILD)/logs/gds.time

# Clock trees of the ECO layout at each mode and corner
eco-clock-report: $(ECO_FINAL)/ruhr_ime.def
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "Measuring the ECO's clock trees in $$mode at $$corner, log in $(ECO_BUILD)/logs/clock_$${mode}_$$corner.log"; \
	  $(call run_eco_clock_report,$$mode,$$corner) > $(ECO_BUILD)/logs/clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h -E "^(FAIL|clock_report)" $(ECO_BUILD)/logs/clock_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "eco-clock-report failed"; exit 1; fi

eco-layout: $(ECO_FINAL)/ruhr_ime.gds eco-clock-report

# LEF and one Liberty view for each corner of the ECO layout
$(ECO_BUILD)/stamps/views.sha: $(ECO_FINAL)/ruhr_ime.def FORCE
	$(call eco_stamp,$(ECO_FINAL)/ruhr_ime.def $(ECO_FINAL)/ruhr_ime.spef flow/views.tcl $(BACKEND_COMMON),$(VIEW_CORNERS) $(tool_versions))

$(ECO_BUILD)/views/ruhr_ime.lef: $(ECO_BUILD)/stamps/views.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "Writing the ECO's $$corner views, log in $(ECO_BUILD)/logs/views_$$corner.log"; \
	  $(TIME) -o $(ECO_BUILD)/logs/views_$$corner.time $(call run_view,$$corner,$(ECO_BUILD)) > $(ECO_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(ECO_BUILD)/logs/views_$$corner.log; echo "ECO views $$corner failed"; exit 1; }; \
	  cat $(ECO_BUILD)/logs/views_$$corner.time; \
	done

# Hand-off of release 1.1
# The ECO keeps the pins and the outline, so its LEF and pin table must equal
# release 1.0's.
.PHONY: handoff-eco
handoff-eco: HANDOFF_LOGS := $(ECO_BUILD)/logs
handoff-eco: $(ECO_FINAL)/ruhr_ime.gds $(ECO_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef
	@$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(ECO_FINAL)/ruhr_ime.def
	@cmp $(ECO_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef \
	  && echo "The ECO's LEF equals release 1.0's ($(VIEWS)/ruhr_ime.lef)" \
	  || { diff $(VIEWS)/ruhr_ime.lef $(ECO_BUILD)/views/ruhr_ime.lef | head -n 20; echo "The ECO's LEF differs from release 1.0's"; exit 1; }
	$(call assemble_handoff,$(ECO_BUILD),$(ECO_BUILD)/handoff)
