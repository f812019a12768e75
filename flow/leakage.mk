# Release 1.2: leakage recovery by threshold swap on the release 1.1 layout
# Included by the Makefile after flow/eco.mk. Releases 1.0 and 1.1 stay as
# they are; the swap reads release 1.1's final layout and writes its own
# folder.

LEAK_BUILD := build/leakage
LEAK_FINAL := $(LEAK_BUILD)/final
LEAK_COMMON := $(BACKEND_COMMON) flow/vt_setup.tcl tools/leakage.mk

include tools/leakage.mk

extract_version := $(shell openroad -version 2>&1 | head -1)

.PHONY: leakage-census leakage-layout leakage-clock-report leakage-timing

define leakage_stamp
	@mkdir -p $(@D) $(LEAK_BUILD)/logs
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "Inputs of swap stage $(basename $(@F)) changed"; fi
endef

# Extract a layout with OpenROAD
# The layout tool's own extraction reads more capacitance on short nets than
# sign-off's extractor, so the swap times on OpenROAD's parasitics.
define extract_layout
	@echo "Extracting $(1) with OpenROAD, log in $(LEAK_BUILD)/logs/$(3).log"
	@$(TIME) -o $(LEAK_BUILD)/logs/$(3).time env EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
	  openroad -no_splash -exit flow/extract.tcl > $(LEAK_BUILD)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(LEAK_BUILD)/logs/$(3).log; echo "extraction of $(1) failed"; exit 1; }
	@cat $(LEAK_BUILD)/logs/$(3).time
endef

# Parasitics of release 1.1's layout
$(LEAK_BUILD)/stamps/base_extract.sha: $(ECO_FINAL)/ruhr_ime.def FORCE
	$(call leakage_stamp,$(ECO_FINAL)/ruhr_ime.def flow/extract.tcl flow/settings.tcl,$(extract_version))

$(LEAK_BUILD)/base/ruhr_ime.spef: $(LEAK_BUILD)/stamps/base_extract.sha
	@mkdir -p $(@D)
	$(call extract_layout,$(ECO_FINAL)/ruhr_ime.def,$@,base_extract)

# Threshold census of release 1.1
# Cells by class and flavour, their library leakage and their slack, with
# the worst setup path to each endpoint. LEAKAGE_INSTANCES may name the
# per-instance table of a power analysis of the same layout.
$(LEAK_BUILD)/stamps/census_base.sha: $(LEAK_BUILD)/base/ruhr_ime.spef FORCE
	$(call leakage_stamp,$(ECO_FINAL)/ruhr_ime.def $(LEAK_BUILD)/base/ruhr_ime.spef flow/vt_census.tcl $(LEAK_COMMON),$(tool_versions))

$(LEAK_BUILD)/reports/census_base.tsv: $(LEAK_BUILD)/stamps/census_base.sha
	@mkdir -p $(@D)
	@echo "Taking the threshold census of release 1.1, log in $(LEAK_BUILD)/logs/census_base.log"
	@$(call run_leakage_census,$(ECO_FINAL)/ruhr_ime.odb,$(LEAK_BUILD)/base/ruhr_ime.spef,$@,$(LEAK_BUILD)/reports/paths_base.tsv) \
	  > $(LEAK_BUILD)/logs/census_base.log 2>&1 || { tail -n 20 $(LEAK_BUILD)/logs/census_base.log; echo "census failed"; exit 1; }
	@grep -h "^Census:" $(LEAK_BUILD)/logs/census_base.log

leakage-census: $(LEAK_BUILD)/reports/census_base.tsv scripts/leakage_census.py
	python3 scripts/leakage_census.py $(LEAK_BUILD)/reports/census_base.tsv $(LEAK_BUILD)/reports/census_base.rpt \
	  --paths $(LEAK_BUILD)/reports/paths_base.tsv $(if $(LEAKAGE_INSTANCES),--instances $(LEAKAGE_INSTANCES))

# Threshold swap on release 1.1's finished layout
$(LEAK_BUILD)/stamps/vt_swap.sha: $(LEAK_BUILD)/base/ruhr_ime.spef FORCE
	$(call leakage_stamp,$(ECO_FINAL)/ruhr_ime.def $(LEAK_BUILD)/base/ruhr_ime.spef flow/vt_swap.tcl tools/hooks/vt_swap.tcl $(LEAK_COMMON),$(tool_versions))

$(LEAK_FINAL)/ruhr_ime.def: $(LEAK_BUILD)/stamps/vt_swap.sha
	@echo "Running vt_swap, log in $(LEAK_BUILD)/logs/vt_swap.log"
	@$(TIME) -o $(LEAK_BUILD)/logs/vt_swap.time $(call run_leakage_stage,vt_swap) > $(LEAK_BUILD)/logs/vt_swap.log 2>&1 \
	  || { tail -n 30 $(LEAK_BUILD)/logs/vt_swap.log; echo "vt_swap failed"; exit 1; }
	@cat $(LEAK_BUILD)/logs/vt_swap.time
	@grep -h -E "^(Batch [0-9]+:|Swap changes|Swapped:)" $(LEAK_BUILD)/logs/vt_swap.log

# Parasitics of the swapped layout
# The wires are release 1.1's, so these equal the base's but for the header.
$(LEAK_BUILD)/stamps/final_extract.sha: $(LEAK_FINAL)/ruhr_ime.def FORCE
	$(call leakage_stamp,$(LEAK_FINAL)/ruhr_ime.def flow/extract.tcl flow/settings.tcl,$(extract_version))

$(LEAK_FINAL)/ruhr_ime.spef: $(LEAK_BUILD)/stamps/final_extract.sha
	$(call extract_layout,$(LEAK_FINAL)/ruhr_ime.def,$@,final_extract)

# GDS
$(LEAK_BUILD)/stamps/gds.sha: $(LEAK_FINAL)/ruhr_ime.def FORCE
	$(call leakage_stamp,$(LEAK_FINAL)/ruhr_ime.def $(LEAK_FINAL)/layout_views.json scripts/merge_gds.py,$(shell python3 -c 'import klayout; print(klayout.__version__)'))

$(LEAK_FINAL)/ruhr_ime.gds: $(LEAK_BUILD)/stamps/gds.sha
	@echo "Streaming the swapped layout's GDS, log in $(LEAK_BUILD)/logs/gds.log"
	@$(TIME) -o $(LEAK_BUILD)/logs/gds.time python3 scripts/merge_gds.py $(LEAK_FINAL)/layout_views.json $@ > $(LEAK_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(LEAK_BUILD)/logs/gds.log; echo "swapped layout's gds failed"; exit 1; }
	@cat $(LEAK_BUILD)/logs/gds.time

# Clock trees of the swapped layout at each mode and corner
leakage-clock-report: $(LEAK_FINAL)/ruhr_ime.spef
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "Measuring the swapped layout's clock trees in $$mode at $$corner, log in $(LEAK_BUILD)/logs/clock_$${mode}_$$corner.log"; \
	  $(call run_leakage_clock_report,$$mode,$$corner) > $(LEAK_BUILD)/logs/clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h -E "^(FAIL|clock_report)" $(LEAK_BUILD)/logs/clock_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "leakage-clock-report failed"; exit 1; fi

leakage-layout: $(LEAK_FINAL)/ruhr_ime.gds $(LEAK_FINAL)/ruhr_ime.spef leakage-clock-report

# Flow timing against sign-off
# One session for each mode and corner, on release 1.1's and release 1.2's
# layouts with OpenROAD's parasitics, for the run record.
leakage-timing: $(LEAK_FINAL)/ruhr_ime.spef
	@mkdir -p $(LEAK_BUILD)/reports
	@for layout in base final; do for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  folder=$(ECO_FINAL); [ $$layout = final ] && folder=$(LEAK_FINAL); \
	  $(call run_layout_timing,$$mode,$$corner,$$folder,$(LEAK_BUILD)/$$layout/ruhr_ime.spef) \
	    > $(LEAK_BUILD)/reports/timing_$${layout}_$${mode}_$$corner.rpt 2>&1 \
	    || { tail -n 20 $(LEAK_BUILD)/reports/timing_$${layout}_$${mode}_$$corner.rpt; exit 1; }; \
	  grep -h "^layout_timing $$mode $$corner" $(LEAK_BUILD)/reports/timing_$${layout}_$${mode}_$$corner.rpt | sed "s/^/$$layout /"; \
	done; done; done

# Workload activity at the slice's ports
# The top-level testbench's workload run on release 1.1's patched RTL,
# with the ports dumped for the flow's power report.
WORKLOAD_WRAPPER := tests/power/workload_ports.sv
$(LEAK_BUILD)/stamps/workload.sha: $(ECO_SRC)/applied.txt $(SIM_DIR)/fakeram_256x128.v FORCE
	$(call leakage_stamp,$(ECO_SRC)/tests/bench.f $(WORKLOAD_WRAPPER) $(SIM_DIR)/fakeram_256x128.v tools/leakage.mk $(addprefix $(ECO_SRC)/,$(shell cat $(ECO_SRC)/tests/bench.f 2>/dev/null)),$(tool_versions))

$(LEAK_BUILD)/power/workload_ports.vcd: $(LEAK_BUILD)/stamps/workload.sha
	@mkdir -p $(@D)
	@{ echo $(SIM_DIR)/fakeram_256x128.v; echo $(kit_cell_models); \
	  sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tests/bench.f; echo $(WORKLOAD_WRAPPER); } > $(LEAK_BUILD)/power/workload.f
	@echo "Running the workload with the ports dumped, log in $(LEAK_BUILD)/power/workload.log"
	@$(call run_workload_sim,$(LEAK_BUILD)/power/workload.f,$@) > $(LEAK_BUILD)/power/workload.log 2>&1 \
	  || { tail -n 20 $(LEAK_BUILD)/power/workload.log; echo "workload run failed"; exit 1; }
	@grep -q '^BENCH PASS$$' $(LEAK_BUILD)/power/workload.log || { echo "the workload run did not pass"; exit 1; }

# Flow power of releases 1.1 and 1.2
# One session for each layout and corner, on OpenROAD's parasitics and the
# workload's port activity. Only the leakage is used.
.PHONY: leakage-power
leakage-power: $(LEAK_BUILD)/power/workload_ports.vcd $(LEAK_FINAL)/ruhr_ime.spef
	@for layout in base final; do for corner in $(VIEW_CORNERS); do \
	  folder=$(ECO_FINAL); [ $$layout = final ] && folder=$(LEAK_FINAL); \
	  report=$(LEAK_BUILD)/power/power_$${layout}_$$corner.rpt; \
	  $(call run_flow_power,$$folder,$(LEAK_BUILD)/$$layout/ruhr_ime.spef,$$corner) > $$report 2>&1 \
	    || { tail -n 20 $$report; exit 1; }; \
	  grep -h "^flow_power $$corner total" $$report | sed "s/^/$$layout /" || { echo "no total in $$report"; exit 1; }; \
	done; done

# Trace of the flow's timing against sign-off's on release 1.1's layout
# Each setting changes one thing against the one before: release 1.1's
# report (the layout tool's extraction, SDC before SPEF), the SPEF first,
# OpenROAD's extraction, sign-off's extraction, and then OpenROAD's timer on
# the netlist with OpenROAD's and with sign-off's parasitics. TRACE_SIGNOFF
# names a sign-off run of release 1.1 whose parasitics folder holds each
# corner's SPEF; a missing SPEF fails the target.
TRACE_SIGNOFF ?= build/signoff/ruhr_ime_eco
TRACE_PATHS := flow/leakage_trace_paths.txt
TRACE_CORNERS := SS FF
run_netlist_timing = env BUILD_DIR=$(LEAK_BUILD) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LAYOUT=$(3) TIMING_SPEF=$(4) \
  TIMING_NETLIST=1 TIMING_PATHS=$(TRACE_PATHS) openroad -exit -no_splash scripts/layout_timing.tcl

.PHONY: leakage-trace
leakage-trace: $(LEAK_BUILD)/base/ruhr_ime.spef
	@mkdir -p $(LEAK_BUILD)/trace
	@for corner in $(TRACE_CORNERS); do [ -f $(TRACE_SIGNOFF)/parasitics/$$corner.spef ] \
	  || { echo "leakage-trace: no $(TRACE_SIGNOFF)/parasitics/$$corner.spef"; exit 1; }; done
	@for mode in $(CLOCK_MODES); do for corner in $(TRACE_CORNERS); do \
	  out=$(LEAK_BUILD)/trace/$${mode}_$$corner; \
	  $(call run_layout_timing,$$mode,$$corner,$(ECO_FINAL),,TIMING_ORDER=sdc_first TIMING_PATHS=$(TRACE_PATHS)) > $$out.a_release.rpt 2>&1 || exit 1; \
	  $(call run_layout_timing,$$mode,$$corner,$(ECO_FINAL),,TIMING_PATHS=$(TRACE_PATHS)) > $$out.b_spef_first.rpt 2>&1 || exit 1; \
	  $(call run_layout_timing,$$mode,$$corner,$(ECO_FINAL),$(LEAK_BUILD)/base/ruhr_ime.spef,TIMING_PATHS=$(TRACE_PATHS)) > $$out.c_openroad_rc.rpt 2>&1 || exit 1; \
	  $(call run_layout_timing,$$mode,$$corner,$(ECO_FINAL),$(TRACE_SIGNOFF)/parasitics/$$corner.spef,TIMING_PATHS=$(TRACE_PATHS)) > $$out.d_signoff_rc.rpt 2>&1 || exit 1; \
	  $(call run_netlist_timing,$$mode,$$corner,$(ECO_FINAL),$(LEAK_BUILD)/base/ruhr_ime.spef) > $$out.e_openroad_sta.rpt 2>&1 || exit 1; \
	  $(call run_netlist_timing,$$mode,$$corner,$(ECO_FINAL),$(TRACE_SIGNOFF)/parasitics/$$corner.spef) > $$out.f_signoff_rc_sta.rpt 2>&1 || exit 1; \
	  for report in $$out.*.rpt; do \
	    line=$$(grep -h "^layout_timing $$mode $$corner" $$report) || { echo "leakage-trace: no figures in $$report"; exit 1; }; \
	    echo "$$(basename $$report .rpt) $$line"; \
	  done; \
	done; done

# LEF and one Liberty view for each corner of the swapped layout
# Each Liberty view carries the layout's leakage at its corner.
$(LEAK_BUILD)/stamps/views.sha: $(LEAK_FINAL)/ruhr_ime.spef $(LEAK_BUILD)/power/workload_ports.vcd FORCE
	$(call leakage_stamp,$(LEAK_FINAL)/ruhr_ime.def $(LEAK_FINAL)/ruhr_ime.spef $(LEAK_BUILD)/power/workload_ports.vcd flow/views.tcl tools/leakage.mk $(BACKEND_COMMON),$(VIEW_CORNERS) $(tool_versions))

$(LEAK_BUILD)/views/ruhr_ime.lef: $(LEAK_BUILD)/stamps/views.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "Writing the swapped layout's $$corner views, log in $(LEAK_BUILD)/logs/views_$$corner.log"; \
	  $(TIME) -o $(LEAK_BUILD)/logs/views_$$corner.time $(call run_leakage_view,$$corner) > $(LEAK_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(LEAK_BUILD)/logs/views_$$corner.log; echo "views $$corner failed"; exit 1; }; \
	  cat $(LEAK_BUILD)/logs/views_$$corner.time; \
	  grep -h "^Leakage" $(LEAK_BUILD)/logs/views_$$corner.log; \
	done

# Hand-off of release 1.2
# The swap keeps the pins and the outline, so its LEF and pin table must
# equal release 1.0's.
.PHONY: handoff-leakage
handoff-leakage: HANDOFF_LOGS := $(LEAK_BUILD)/logs
handoff-leakage: $(LEAK_FINAL)/ruhr_ime.gds $(LEAK_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef
	@$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(LEAK_FINAL)/ruhr_ime.def
	@cmp $(LEAK_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef \
	  && echo "The swapped layout's LEF equals release 1.0's ($(VIEWS)/ruhr_ime.lef)" \
	  || { diff $(VIEWS)/ruhr_ime.lef $(LEAK_BUILD)/views/ruhr_ime.lef | head -n 20; echo "The swapped layout's LEF differs from release 1.0's"; exit 1; }
	$(call assemble_handoff,$(LEAK_BUILD),$(LEAK_BUILD)/handoff)


# Equivalence of the swapped layout's netlist with the patched RTL
.PHONY: equivalence-leakage own-checks-leakage signoff-leakage
equivalence-leakage: $(LEAK_FINAL)/ruhr_ime.def
	@$(MAKE) --no-print-directory equivalence EQ_RELEASE=leakage EQ_LAYOUT=$(LEAK_FINAL)/ruhr_ime.odb \
	  EQ_RTL="$(ECO_RTL_SOURCES)" EQ_STAGES=$(ECO_BUILD)/synth/stages EQ_SYNTH_STAMP=$(ECO_BUILD)/stamps/synth.sha

# The project's own checks on the swapped layout
# As on release 1.1: scan shift through the chains, the four-state check on
# the patched RTL and the swapped netlist, and the floorplan, threshold, pin
# and equivalence checks on the swapped layout.
own-checks-leakage: leakage-layout
	@status=0; \
	$(MAKE) --no-print-directory scan-sim DFT_LAYOUT=$(LEAK_FINAL)/ruhr_ime.odb SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xprop DFT_LAYOUT=$(LEAK_FINAL)/ruhr_ime.odb XPROP_RTL=$(ECO_SRC)/rtl \
	  XPROP_SYNTH_NETLIST=$(ECO_BUILD)/synth/ruhr_ime.v || status=1; \
	echo "check-floorplan: swapped layout $(LEAK_FINAL)/ruhr_ime.def"; \
	env PLACED_DEF=$(LEAK_FINAL)/ruhr_ime.def $(run_floorplan_check) > $(LEAK_BUILD)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -h -E "^(pass|FAIL|check_floorplan)" $(LEAK_BUILD)/logs/check_floorplan.log || status=1; \
	mkdir -p $(LEAK_BUILD)/reports; \
	BUILD_DIR=$(LEAK_BUILD) CELLS_DEF=$(LEAK_FINAL)/ruhr_ime.def CELLS_REPORT=final_cells.rpt \
	  $(run_cells_report) > $(LEAK_BUILD)/logs/final_cells.log 2>&1 || status=1; \
	cat $(LEAK_BUILD)/reports/final_cells.rpt || status=1; \
	$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(LEAK_FINAL)/ruhr_ime.def || status=1; \
	$(MAKE) --no-print-directory equivalence-leakage || status=1; \
	exit $$status

# Sign-off of release 1.2: the swapped layout, the sign-off command on its
# configuration, and the own checks
LEAK_SIGNOFF_CONFIG := signoff/ruhr_ime_leakage.toml
LEAK_SIGNOFF_OUT := build/signoff/ruhr_ime_leakage
signoff-leakage: leakage-layout
	@status=0; \
	signoff run $(LEAK_SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_RELEASE) --out $(LEAK_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks-leakage || status=1; \
	exit $$status

# Census of the swapped layout, for the run record
.PHONY: leakage-census-final
leakage-census-final: $(LEAK_FINAL)/ruhr_ime.def scripts/leakage_census.py
	python3 scripts/leakage_census.py $(LEAK_BUILD)/reports/census_after.tsv $(LEAK_BUILD)/reports/census_after.rpt \
	  $(if $(LEAKAGE_INSTANCES),--instances $(LEAKAGE_INSTANCES))

# Small pictures of the release 1.2 layout for the README
# One by unit, and one by threshold flavour against release 1.1.
.PHONY: picture-leakage
picture-leakage: $(LEAK_FINAL)/ruhr_ime.def scripts/layout_picture.py
	@mkdir -p doc/images $(LEAK_BUILD)/reports
	python3 scripts/layout_picture.py $(LEAK_FINAL)/ruhr_ime.def doc/images/layout.png \
	  --report $(LEAK_BUILD)/reports/picture_units.rpt > $(LEAK_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 5 $(LEAK_BUILD)/logs/picture.log; exit 1; }
	@grep -E "^(Assigned|Other|Wrote)" $(LEAK_BUILD)/logs/picture.log
	python3 scripts/layout_picture.py $(LEAK_FINAL)/ruhr_ime.def doc/images/layout_flavours.png \
	  --flavour-from $(ECO_FINAL)/ruhr_ime.def > $(LEAK_BUILD)/logs/picture_flavours.log 2>&1 \
	  || { tail -n 5 $(LEAK_BUILD)/logs/picture_flavours.log; exit 1; }
	@grep -E "^(Flavour|Wrote)" $(LEAK_BUILD)/logs/picture_flavours.log
