# Release 1.4: the 1 GHz grade of release 1.3
# Included by the Makefile after flow/reset_edge.mk. The grade runs release
# 1.0's stage scripts on release 1.3's patched sources, at its own period and
# with its own settings, in release 1.0's outline and pins, and ends with
# release 1.2's threshold swap. Releases 1.0 to 1.3 read none of it.

GRADE_BUILD := build/grade_1ghz
GRADE_LAYOUT := $(GRADE_BUILD)/layout
GRADE_FINAL := $(GRADE_BUILD)/final
GRADE_PERIOD_PS := 1000
GRADE_PERIOD_NS := 1.0
GRADE_SETTINGS := flow/grade_1ghz.tcl
GRADE_COMMON := $(STAGE_COMMON) $(GRADE_SETTINGS) tools/grade.mk

include tools/grade.mk

.PHONY: grade-synth grade-place grade-cts grade-route grade-layout grade-clock-report grade-timing

define grade_stamp
	@mkdir -p $(@D) $(GRADE_LAYOUT)/logs $(GRADE_BUILD)/logs
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "Inputs of the 1 GHz grade's $(basename $(@F)) changed"; fi
endef

# Run one stage of the grade's layout with its log
define grade_stage
	@echo "Running $(1) for the 1 GHz grade, log in $(GRADE_LAYOUT)/logs/$(1).log"
	@$(TIME) -o $(GRADE_LAYOUT)/logs/$(1).time $(call run_grade_stage,$(1)) > $(GRADE_LAYOUT)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(GRADE_LAYOUT)/logs/$(1).log; echo "$(1) failed"; exit 1; }
	@cat $(GRADE_LAYOUT)/logs/$(1).time
endef

# Synthesis of release 1.3's RTL for 1000 ps
$(GRADE_LAYOUT)/stamps/synth.sha: $(EDGE_SRC)/applied.txt FORCE
	$(call grade_stamp,$(EDGE_RTL_SOURCES) tools/synth.tcl flow/settings.tcl constraints/func.sdc $(GRADE_SETTINGS) tools/grade.mk,ROUND_UNITS=$(ROUND_UNITS) CLK_PERIOD_PS=$(GRADE_PERIOD_PS) $(tool_versions))

$(GRADE_LAYOUT)/synth/ruhr_ime.v: $(GRADE_LAYOUT)/stamps/synth.sha
	@echo "Running synthesis for the 1 GHz grade, log in $(GRADE_LAYOUT)/logs/synth.log"
	@rm -rf $(GRADE_LAYOUT)/synth/stages
	@$(TIME) -o $(GRADE_LAYOUT)/logs/synth.time $(run_grade_synth) > $(GRADE_LAYOUT)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(GRADE_LAYOUT)/logs/synth.log; echo "1 GHz synthesis failed"; exit 1; }
	@cat $(GRADE_LAYOUT)/logs/synth.time
	@grep -h "FLOW-04[02]" $(GRADE_LAYOUT)/logs/synth.log || true

grade-synth: $(GRADE_LAYOUT)/synth/ruhr_ime.v

# Floorplan, scan swap, pins and grid, as release 1.0's
$(GRADE_LAYOUT)/stamps/floorplan.sha: $(GRADE_LAYOUT)/synth/ruhr_ime.v FORCE
	$(call grade_stamp,$(GRADE_LAYOUT)/synth/ruhr_ime.v flow/floorplan.tcl constraints/func.sdc $(GRADE_COMMON),$(tool_versions))

$(GRADE_LAYOUT)/2_floorplan.odb: $(GRADE_LAYOUT)/stamps/floorplan.sha
	$(call grade_stage,floorplan)

$(GRADE_LAYOUT)/stamps/scan_swap.sha: $(GRADE_LAYOUT)/2_floorplan.odb FORCE
	$(call grade_stamp,$(GRADE_LAYOUT)/2_floorplan.odb flow/scan_swap.tcl $(GRADE_COMMON),$(tool_versions))

$(GRADE_LAYOUT)/3_scan.odb: $(GRADE_LAYOUT)/stamps/scan_swap.sha
	$(call grade_stage,scan_swap)

$(GRADE_LAYOUT)/stamps/pins.sha: $(GRADE_LAYOUT)/3_scan.odb FORCE
	$(call grade_stamp,$(GRADE_LAYOUT)/3_scan.odb flow/pins.tcl pins/south_pin_order.txt pins/north_pin_order.txt $(GRADE_COMMON),$(tool_versions))

$(GRADE_LAYOUT)/4_pins.odb: $(GRADE_LAYOUT)/stamps/pins.sha
	$(call grade_stage,pins)

$(GRADE_LAYOUT)/stamps/pdn.sha: $(GRADE_LAYOUT)/4_pins.odb FORCE
	$(call grade_stamp,$(GRADE_LAYOUT)/4_pins.odb flow/pdn.tcl tools/hooks/pdn.tcl $(GRADE_COMMON),$(tool_versions))

$(GRADE_LAYOUT)/5_pdn.odb: $(GRADE_LAYOUT)/stamps/pdn.sha
	$(call grade_stage,pdn)

# Placement
$(GRADE_LAYOUT)/stamps/place.sha: $(GRADE_LAYOUT)/5_pdn.odb FORCE
	$(call grade_stamp,$(GRADE_LAYOUT)/5_pdn.odb flow/place.tcl flow/unit_regions.tcl flow/lane_paths.tcl flow/scan_stitch.tcl flow/report_cells.tcl tools/hooks/place.tcl constraints/func.sdc $(GRADE_COMMON),$(tool_versions))

$(GRADE_LAYOUT)/6_place.odb: $(GRADE_LAYOUT)/stamps/place.sha
	$(call grade_stage,place)

grade-place: $(GRADE_LAYOUT)/6_place.odb

# Clock tree, routing and finishing
$(GRADE_LAYOUT)/stamps/cts.sha: $(GRADE_LAYOUT)/6_place.odb FORCE
	$(call grade_stamp,$(GRADE_LAYOUT)/6_place.odb flow/cts.tcl flow/scan_reorder.tcl tools/hooks/cts.tcl $(BACKEND_COMMON) $(GRADE_COMMON),$(tool_versions))

$(GRADE_LAYOUT)/7_cts.odb: $(GRADE_LAYOUT)/stamps/cts.sha
	$(call grade_stage,cts)

grade-cts: $(GRADE_LAYOUT)/7_cts.odb

$(GRADE_LAYOUT)/stamps/route.sha: $(GRADE_LAYOUT)/7_cts.odb FORCE
	$(call grade_stamp,$(GRADE_LAYOUT)/7_cts.odb flow/route.tcl tools/hooks/route.tcl $(BACKEND_COMMON) $(GRADE_COMMON),$(tool_versions))

$(GRADE_LAYOUT)/8_route.odb: $(GRADE_LAYOUT)/stamps/route.sha
	$(call grade_stage,route)

grade-route: $(GRADE_LAYOUT)/8_route.odb

$(GRADE_LAYOUT)/stamps/finish.sha: $(GRADE_LAYOUT)/8_route.odb FORCE
	$(call grade_stamp,$(GRADE_LAYOUT)/8_route.odb flow/finish.tcl tools/hooks/finish.tcl $(BACKEND_COMMON) $(GRADE_COMMON),$(tool_versions))

$(GRADE_LAYOUT)/final/ruhr_ime.def: $(GRADE_LAYOUT)/stamps/finish.sha
	$(call grade_stage,finish)

# Parasitics of the routed layout from OpenROAD, for the swap
$(GRADE_BUILD)/stamps/base_extract.sha: $(GRADE_LAYOUT)/final/ruhr_ime.def FORCE
	$(call grade_stamp,$(GRADE_LAYOUT)/final/ruhr_ime.def flow/extract.tcl flow/settings.tcl,$(extract_version))

$(GRADE_BUILD)/base/ruhr_ime.spef: $(GRADE_BUILD)/stamps/base_extract.sha
	@mkdir -p $(@D)
	$(call grade_extract,$(GRADE_LAYOUT)/final/ruhr_ime.def,$@,base_extract)

define grade_extract
	@echo "Extracting $(1) with OpenROAD, log in $(GRADE_BUILD)/logs/$(3).log"
	@$(TIME) -o $(GRADE_BUILD)/logs/$(3).time env EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
	  openroad -no_splash -exit flow/extract.tcl > $(GRADE_BUILD)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(GRADE_BUILD)/logs/$(3).log; echo "extraction of $(1) failed"; exit 1; }
	@cat $(GRADE_BUILD)/logs/$(3).time
endef

# Threshold swap, the grade's last stage
$(GRADE_BUILD)/stamps/vt_swap.sha: $(GRADE_BUILD)/base/ruhr_ime.spef FORCE
	$(call grade_stamp,$(GRADE_LAYOUT)/final/ruhr_ime.def $(GRADE_BUILD)/base/ruhr_ime.spef flow/vt_swap.tcl tools/hooks/vt_swap.tcl $(LEAK_COMMON) $(GRADE_COMMON),$(tool_versions))

$(GRADE_FINAL)/ruhr_ime.def: $(GRADE_BUILD)/stamps/vt_swap.sha
	@echo "Running vt_swap for the 1 GHz grade, log in $(GRADE_BUILD)/logs/vt_swap.log"
	@$(TIME) -o $(GRADE_BUILD)/logs/vt_swap.time $(run_grade_swap) > $(GRADE_BUILD)/logs/vt_swap.log 2>&1 \
	  || { tail -n 30 $(GRADE_BUILD)/logs/vt_swap.log; echo "vt_swap failed"; exit 1; }
	@cat $(GRADE_BUILD)/logs/vt_swap.time
	@grep -h -E "^(Batch [0-9]+:|Swap changes|Swapped:)" $(GRADE_BUILD)/logs/vt_swap.log

# Parasitics of the swapped layout
$(GRADE_BUILD)/stamps/final_extract.sha: $(GRADE_FINAL)/ruhr_ime.def FORCE
	$(call grade_stamp,$(GRADE_FINAL)/ruhr_ime.def flow/extract.tcl flow/settings.tcl,$(extract_version))

$(GRADE_FINAL)/ruhr_ime.spef: $(GRADE_BUILD)/stamps/final_extract.sha
	$(call grade_extract,$(GRADE_FINAL)/ruhr_ime.def,$@,final_extract)

# GDS
$(GRADE_BUILD)/stamps/gds.sha: $(GRADE_FINAL)/ruhr_ime.def FORCE
	$(call grade_stamp,$(GRADE_FINAL)/ruhr_ime.def $(GRADE_FINAL)/layout_views.json scripts/merge_gds.py,$(shell python3 -c 'import klayout; print(klayout.__version__)'))

$(GRADE_FINAL)/ruhr_ime.gds: $(GRADE_BUILD)/stamps/gds.sha
	@echo "Streaming the 1 GHz grade's GDS, log in $(GRADE_BUILD)/logs/gds.log"
	@$(TIME) -o $(GRADE_BUILD)/logs/gds.time python3 scripts/merge_gds.py $(GRADE_FINAL)/layout_views.json $@ > $(GRADE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(GRADE_BUILD)/logs/gds.log; echo "1 GHz grade gds failed"; exit 1; }
	@cat $(GRADE_BUILD)/logs/gds.time

# Clock trees of the grade at each mode and corner
grade-clock-report: $(GRADE_FINAL)/ruhr_ime.spef
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "Measuring the 1 GHz grade's clock trees in $$mode at $$corner, log in $(GRADE_BUILD)/logs/clock_$${mode}_$$corner.log"; \
	  $(call run_grade_clock_report,$$mode,$$corner,$(GRADE_FINAL)) > $(GRADE_BUILD)/logs/clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h -E "^(FAIL|clock_report)" $(GRADE_BUILD)/logs/clock_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "grade-clock-report failed"; exit 1; fi

# Flow timing of the routed and the swapped layout
# One session for each layout, mode and corner, on OpenROAD's parasitics read
# before the SDC. The swapped layout must meet setup and hold in each.
grade-timing: $(GRADE_FINAL)/ruhr_ime.spef
	@mkdir -p $(GRADE_BUILD)/reports
	@failed=0; for layout in base final; do for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  folder=$(GRADE_LAYOUT)/final; [ $$layout = final ] && folder=$(GRADE_FINAL); \
	  report=$(GRADE_BUILD)/reports/timing_$${layout}_$${mode}_$$corner.rpt; \
	  $(call run_grade_timing,$$mode,$$corner,$$folder,$(GRADE_BUILD)/$$layout/ruhr_ime.spef) > $$report 2>&1 || { tail -n 20 $$report; exit 1; }; \
	  line=$$(grep -h "^layout_timing $$mode $$corner" $$report) || { echo "grade-timing: no figures in $$report"; exit 1; }; \
	  echo "$$layout $$line"; \
	  if [ $$layout = final ] && echo "$$line" | grep -q -- "_ps -"; then failed=1; fi; \
	done; done; done; \
	if [ $$failed -ne 0 ]; then echo "grade-timing: the 1 GHz grade misses setup or hold"; exit 1; fi

grade-layout: $(GRADE_FINAL)/ruhr_ime.gds $(GRADE_FINAL)/ruhr_ime.spef grade-clock-report

# Workload activity at the slice's ports at 1 GHz
# The top-level testbench's workload run on release 1.3's RTL at the grade's
# clock, with the ports dumped for the flow's power report and the views.
$(GRADE_BUILD)/stamps/workload.sha: $(EDGE_SRC)/applied.txt $(SIM_DIR)/fakeram_256x128.v FORCE
	$(call grade_stamp,$(EDGE_SRC)/tests/bench.f $(WORKLOAD_WRAPPER) $(SIM_DIR)/fakeram_256x128.v tools/grade.mk $(addprefix $(EDGE_SRC)/,$(shell cat $(EDGE_SRC)/tests/bench.f 2>/dev/null)),$(tool_versions))

$(GRADE_BUILD)/power/workload_ports.vcd: $(GRADE_BUILD)/stamps/workload.sha
	@mkdir -p $(@D)
	@{ echo $(SIM_DIR)/fakeram_256x128.v; echo $(kit_cell_models); \
	  sed 's|^|$(EDGE_SRC)/|' $(EDGE_SRC)/tests/bench.f; echo $(WORKLOAD_WRAPPER); } > $(GRADE_BUILD)/power/workload.f
	@echo "Running the workload at 1 GHz with the ports dumped, log in $(GRADE_BUILD)/power/workload.log"
	@$(call run_grade_workload_sim,$(GRADE_BUILD)/power/workload.f,$@) > $(GRADE_BUILD)/power/workload.log 2>&1 \
	  || { tail -n 20 $(GRADE_BUILD)/power/workload.log; echo "workload run failed"; exit 1; }
	@grep -q '^BENCH PASS$$' $(GRADE_BUILD)/power/workload.log || { echo "the workload run did not pass"; exit 1; }
	@grep -h "clk period" $(GRADE_BUILD)/power/workload.log | head -n 1

# Flow power of the routed and the swapped layout at each corner
.PHONY: grade-power grade-census
grade-power: $(GRADE_BUILD)/power/workload_ports.vcd $(GRADE_FINAL)/ruhr_ime.spef
	@for layout in base final; do for corner in $(VIEW_CORNERS); do \
	  folder=$(GRADE_LAYOUT)/final; [ $$layout = final ] && folder=$(GRADE_FINAL); \
	  report=$(GRADE_BUILD)/power/power_$${layout}_$$corner.rpt; \
	  $(call run_grade_flow_power,$$folder,$(GRADE_BUILD)/$$layout/ruhr_ime.spef,$$corner) > $$report 2>&1 \
	    || { tail -n 20 $$report; exit 1; }; \
	  grep -h "^flow_power $$corner total" $$report | sed "s/^/$$layout /" || { echo "no total in $$report"; exit 1; }; \
	done; done

# Cells by class and flavour before and after the swap
grade-census: $(GRADE_FINAL)/ruhr_ime.spef scripts/leakage_census.py
	@mkdir -p $(GRADE_BUILD)/reports
	@for layout in base final; do \
	  folder=$(GRADE_LAYOUT)/final; [ $$layout = final ] && folder=$(GRADE_FINAL); \
	  echo "Taking the census of $$folder, log in $(GRADE_BUILD)/logs/census_$$layout.log"; \
	  $(call run_grade_census,$$folder/ruhr_ime.odb,$(GRADE_BUILD)/$$layout/ruhr_ime.spef,$(GRADE_BUILD)/reports/census_$$layout.tsv) \
	    > $(GRADE_BUILD)/logs/census_$$layout.log 2>&1 || { tail -n 20 $(GRADE_BUILD)/logs/census_$$layout.log; exit 1; }; \
	  python3 scripts/leakage_census.py $(GRADE_BUILD)/reports/census_$$layout.tsv $(GRADE_BUILD)/reports/census_$$layout.rpt || exit 1; \
	done

# LEF and one Liberty view for each corner, with the layout's leakage
$(GRADE_BUILD)/stamps/views.sha: $(GRADE_FINAL)/ruhr_ime.spef $(GRADE_BUILD)/power/workload_ports.vcd FORCE
	$(call grade_stamp,$(GRADE_FINAL)/ruhr_ime.def $(GRADE_FINAL)/ruhr_ime.spef $(GRADE_BUILD)/power/workload_ports.vcd flow/views.tcl $(BACKEND_COMMON) $(GRADE_COMMON),$(VIEW_CORNERS) $(tool_versions))

$(GRADE_BUILD)/views/ruhr_ime.lef: $(GRADE_BUILD)/stamps/views.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "Writing the 1 GHz grade's $$corner views, log in $(GRADE_BUILD)/logs/views_$$corner.log"; \
	  $(TIME) -o $(GRADE_BUILD)/logs/views_$$corner.time $(call run_grade_view,$$corner) > $(GRADE_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(GRADE_BUILD)/logs/views_$$corner.log; echo "views $$corner failed"; exit 1; }; \
	  cat $(GRADE_BUILD)/logs/views_$$corner.time; \
	  grep -h "^Leakage" $(GRADE_BUILD)/logs/views_$$corner.log; \
	done

# Hand-off of the 1 GHz grade
# The grade keeps release 1.0's pins and outline, so its LEF and pin table
# must equal release 1.0's. Its constraints are written at 1000 ps.
.PHONY: handoff-grade handoff-grade-views
handoff-grade: $(GRADE_FINAL)/ruhr_ime.gds $(GRADE_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef
	@$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(GRADE_FINAL)/ruhr_ime.def
	@cmp $(GRADE_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef \
	  && echo "The 1 GHz grade's LEF equals release 1.0's ($(VIEWS)/ruhr_ime.lef)" \
	  || { diff $(VIEWS)/ruhr_ime.lef $(GRADE_BUILD)/views/ruhr_ime.lef | head -n 20; echo "The 1 GHz grade's LEF differs from release 1.0's"; exit 1; }
	@$(MAKE) --no-print-directory handoff-grade-views HANDOFF_ENV="$(grade_env)" HANDOFF_LOGS=$(GRADE_BUILD)/logs

handoff-grade-views:
	$(call assemble_handoff,$(GRADE_BUILD),$(GRADE_BUILD)/handoff)

# Equivalence of the grade's layout netlist with release 1.3's RTL
.PHONY: equivalence-grade own-checks-grade signoff-grade
equivalence-grade: $(GRADE_FINAL)/ruhr_ime.def
	@$(MAKE) --no-print-directory equivalence EQ_RELEASE=grade_1ghz EQ_LAYOUT=$(GRADE_FINAL)/ruhr_ime.odb \
	  EQ_RTL="$(EDGE_RTL_SOURCES)" EQ_STAGES=$(GRADE_LAYOUT)/synth/stages EQ_SYNTH_STAMP=$(GRADE_LAYOUT)/stamps/synth.sha

# The project's own checks on the grade's layout
# As on release 1.3: scan shift through the chains, the four-state check on
# the grade's netlists, the floorplan check on its placement and final
# layout, the threshold share and utilization, the pin table and equivalence.
own-checks-grade: grade-layout
	@status=0; \
	$(MAKE) --no-print-directory scan-sim DFT_LAYOUT=$(GRADE_FINAL)/ruhr_ime.odb SCAN_CHAINS=$(GRADE_LAYOUT)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xprop DFT_LAYOUT=$(GRADE_FINAL)/ruhr_ime.odb XPROP_RTL=$(EDGE_SRC)/rtl \
	  XPROP_SYNTH_NETLIST=$(GRADE_LAYOUT)/synth/ruhr_ime.v || status=1; \
	echo "check-floorplan: 1 GHz grade, placed layout and final layout $(GRADE_FINAL)/ruhr_ime.def"; \
	$(run_grade_floorplan_check) > $(GRADE_BUILD)/logs/check_floorplan_place.log 2>&1 || status=1; \
	grep -h -E "^(pass|FAIL|check_floorplan)" $(GRADE_BUILD)/logs/check_floorplan_place.log || status=1; \
	env PLACED_DEF=$(GRADE_FINAL)/ruhr_ime.def $(run_grade_floorplan_check) > $(GRADE_BUILD)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -h -E "^(pass|FAIL|check_floorplan)" $(GRADE_BUILD)/logs/check_floorplan.log || status=1; \
	mkdir -p $(GRADE_BUILD)/reports; \
	BUILD_DIR=$(GRADE_BUILD) CELLS_DEF=$(GRADE_FINAL)/ruhr_ime.def CELLS_REPORT=final_cells.rpt \
	  $(run_grade_cells_report) > $(GRADE_BUILD)/logs/final_cells.log 2>&1 || status=1; \
	cat $(GRADE_BUILD)/reports/final_cells.rpt || status=1; \
	$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(GRADE_FINAL)/ruhr_ime.def || status=1; \
	$(MAKE) --no-print-directory equivalence-grade || status=1; \
	exit $$status

# Sign-off of the 1 GHz grade: its layout, the sign-off command on its
# configuration, and the own checks
GRADE_SIGNOFF_CONFIG := signoff/ruhr_ime_1ghz.toml
GRADE_SIGNOFF_OUT := build/signoff/ruhr_ime_1ghz
signoff-grade: grade-layout grade-timing
	@status=0; \
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_RELEASE) --out $(GRADE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks-grade || status=1; \
	exit $$status

# Function checks and early sign-off of the grade in CI
# The grade's function is release 1.3's, run through the grade's own
# configuration at its clocks. The early run reads the placed layout.
.PHONY: grade-function grade-early
grade-function: $(EDGE_SRC)/applied.txt
	signoff run $(GRADE_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_grade_function -j $(SIGNOFF_THREADS)

grade-early: $(GRADE_LAYOUT)/6_place.odb
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_LAYOUT)/6_place.def --out build/signoff/ci_grade_early -j $(SIGNOFF_THREADS)

# Pictures of the grade's layout
.PHONY: picture-grade
picture-grade: $(GRADE_FINAL)/ruhr_ime.def scripts/layout_picture.py
	@mkdir -p doc/images $(GRADE_BUILD)/reports
	python3 scripts/layout_picture.py $(GRADE_FINAL)/ruhr_ime.def doc/images/layout_1ghz.png \
	  --report $(GRADE_BUILD)/reports/picture_units.rpt > $(GRADE_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 5 $(GRADE_BUILD)/logs/picture.log; exit 1; }
	@grep -E "^(Assigned|Other|Wrote)" $(GRADE_BUILD)/logs/picture.log

# Cells of each unit by flavour, before and after the swap, for the run record
.PHONY: grade-units
grade-units: $(GRADE_FINAL)/ruhr_ime.def scripts/layout_picture.py
	@mkdir -p $(GRADE_BUILD)/reports
	@for layout in base final; do \
	  folder=$(GRADE_LAYOUT)/final; [ $$layout = final ] && folder=$(GRADE_FINAL); \
	  python3 scripts/layout_picture.py $$folder/ruhr_ime.def $(GRADE_BUILD)/reports/units_$$layout.png \
	    --report $(GRADE_BUILD)/reports/units_$$layout.rpt > $(GRADE_BUILD)/logs/units_$$layout.log 2>&1 \
	    || { tail -n 5 $(GRADE_BUILD)/logs/units_$$layout.log; exit 1; }; \
	  echo "Units of the $$layout layout:"; sed -n '/^Unit /,$$p' $(GRADE_BUILD)/reports/units_$$layout.rpt; \
	done
