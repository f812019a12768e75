# Release 1.5: the two-unit derivative of release 1.3
# Included by the Makefile after flow/grade.mk. The derivative is release
# 1.3's function with two round units per direction, laid out anew in an
# outline of its own at 900 MHz by release 1.0's stage scripts with its own
# settings file, and ending with release 1.2's threshold swap. Releases 1.0
# to 1.4 read none of it.

TU_BUILD := build/two_units
TU_SRC := $(TU_BUILD)/src
TU_LAYOUT := $(TU_BUILD)/layout
TU_FINAL := $(TU_BUILD)/final
TU_PATCHES := eco/two_units_rtl.patch eco/two_units_ready_rtl.patch
TU_ROUND_UNITS := 2
TU_SETTINGS := flow/two_units.tcl
TU_COMMON := $(STAGE_COMMON) $(TU_SETTINGS) tools/two_units.mk
TU_PIN_TABLE := pins/ruhr_ime_two_units_pin_table.csv
# The layout before the swap: the routed layout after its hold repair
TU_HOLD := $(TU_BUILD)/hold
TU_BASE_SPEF := $(TU_HOLD)/ruhr_ime.spef
TU_POWER_SOURCES := signoff/power_sources_two_units.toml
# The plan's bound on the slew at register and SRAM clock pins, every corner
TU_SINK_SLEW_PS := 48

include tools/two_units.mk

TU_RTL_SOURCES := $(patsubst rtl/%,$(TU_SRC)/rtl/%,$(RTL_SOURCES))

.PHONY: tu-source tu-synth tu-floorplan tu-place tu-cts tu-route tu-layout tu-clock-report tu-timing

define tu_stamp
	@mkdir -p $(@D) $(TU_LAYOUT)/logs $(TU_BUILD)/logs
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "Inputs of the two-unit derivative's $(basename $(@F)) changed"; fi
endef

# Run one stage of the derivative's layout with its log
define tu_stage
	@echo "Running $(1) for the two-unit derivative, log in $(TU_LAYOUT)/logs/$(1).log"
	@$(TIME) -o $(TU_LAYOUT)/logs/$(1).time $(call run_tu_stage,$(1)) > $(TU_LAYOUT)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(TU_LAYOUT)/logs/$(1).log; echo "$(1) failed"; exit 1; }
	@cat $(TU_LAYOUT)/logs/$(1).time
endef

# Patched copy of the sources
# Release 1.1's and 1.3's patches, then the derivative's, on a copy of
# release 1.0's sources, so that the locked RTL stays as it is.
$(TU_BUILD)/stamps/source.sha: FORCE
	$(call tu_stamp,$(ECO_BASE_FILES) $(ECO_PATCHES) $(EDGE_PATCHES) $(TU_PATCHES),)

$(TU_SRC)/applied.txt: $(TU_BUILD)/stamps/source.sha
	@rm -rf $(TU_SRC)
	@mkdir -p $(TU_SRC)/tools
	@cp -r rtl tests $(TU_SRC)/
	@cp tools/*.sh $(TU_SRC)/tools/
	@for patch in $(ECO_PATCHES) $(EDGE_PATCHES) $(TU_PATCHES); do \
	  echo "Applying $$patch to $(TU_SRC)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(TU_SRC) < $$patch > /dev/null \
	    || { echo "$$patch does not apply on top of the patches before it"; exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) $(EDGE_PATCHES) $(TU_PATCHES) > $@

tu-source: $(TU_SRC)/applied.txt

# Synthesis of the derivative's RTL
$(TU_LAYOUT)/stamps/synth.sha: $(TU_SRC)/applied.txt FORCE
	$(call tu_stamp,$(TU_RTL_SOURCES) tools/synth.tcl flow/settings.tcl constraints/func.sdc tools/two_units.mk,ROUND_UNITS=$(TU_ROUND_UNITS) $(tool_versions))

$(TU_LAYOUT)/synth/ruhr_ime.v: $(TU_LAYOUT)/stamps/synth.sha
	@echo "Running synthesis for the two-unit derivative, log in $(TU_LAYOUT)/logs/synth.log"
	@rm -rf $(TU_LAYOUT)/synth/stages
	@$(TIME) -o $(TU_LAYOUT)/logs/synth.time $(run_tu_synth) > $(TU_LAYOUT)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(TU_LAYOUT)/logs/synth.log; echo "two-unit synthesis failed"; exit 1; }
	@cat $(TU_LAYOUT)/logs/synth.time
	@grep -h "FLOW-04[02]" $(TU_LAYOUT)/logs/synth.log || true

tu-synth: $(TU_LAYOUT)/synth/ruhr_ime.v

# Floorplan, scan swap, pins and grid
$(TU_LAYOUT)/stamps/floorplan.sha: $(TU_LAYOUT)/synth/ruhr_ime.v FORCE
	$(call tu_stamp,$(TU_LAYOUT)/synth/ruhr_ime.v flow/floorplan.tcl constraints/func.sdc $(TU_COMMON),$(tool_versions))

$(TU_LAYOUT)/2_floorplan.odb: $(TU_LAYOUT)/stamps/floorplan.sha
	$(call tu_stage,floorplan)

tu-floorplan: $(TU_LAYOUT)/2_floorplan.odb

$(TU_LAYOUT)/stamps/scan_swap.sha: $(TU_LAYOUT)/2_floorplan.odb FORCE
	$(call tu_stamp,$(TU_LAYOUT)/2_floorplan.odb flow/scan_swap.tcl $(TU_COMMON),$(tool_versions))

$(TU_LAYOUT)/3_scan.odb: $(TU_LAYOUT)/stamps/scan_swap.sha
	$(call tu_stage,scan_swap)

$(TU_LAYOUT)/stamps/pins.sha: $(TU_LAYOUT)/3_scan.odb FORCE
	$(call tu_stamp,$(TU_LAYOUT)/3_scan.odb flow/pins.tcl pins/south_pin_order.txt pins/north_pin_order.txt $(TU_COMMON),$(tool_versions))

$(TU_LAYOUT)/4_pins.odb: $(TU_LAYOUT)/stamps/pins.sha
	$(call tu_stage,pins)

$(TU_LAYOUT)/stamps/pdn.sha: $(TU_LAYOUT)/4_pins.odb FORCE
	$(call tu_stamp,$(TU_LAYOUT)/4_pins.odb flow/pdn.tcl tools/hooks/pdn.tcl $(TU_COMMON),$(tool_versions))

$(TU_LAYOUT)/5_pdn.odb: $(TU_LAYOUT)/stamps/pdn.sha
	$(call tu_stage,pdn)

# Placement
$(TU_LAYOUT)/stamps/place.sha: $(TU_LAYOUT)/5_pdn.odb FORCE
	$(call tu_stamp,$(TU_LAYOUT)/5_pdn.odb flow/place.tcl flow/unit_regions.tcl flow/lane_paths.tcl flow/scan_stitch.tcl flow/report_cells.tcl tools/hooks/place.tcl constraints/func.sdc $(TU_COMMON),$(tool_versions))

$(TU_LAYOUT)/6_place.odb: $(TU_LAYOUT)/stamps/place.sha
	$(call tu_stage,place)

tu-place: $(TU_LAYOUT)/6_place.odb

# Clock tree, routing and finishing
$(TU_LAYOUT)/stamps/cts.sha: $(TU_LAYOUT)/6_place.odb FORCE
	$(call tu_stamp,$(TU_LAYOUT)/6_place.odb flow/cts.tcl flow/scan_reorder.tcl tools/hooks/cts.tcl $(BACKEND_COMMON) $(TU_COMMON),$(tool_versions))

$(TU_LAYOUT)/7_cts.odb: $(TU_LAYOUT)/stamps/cts.sha
	$(call tu_stage,cts)

tu-cts: $(TU_LAYOUT)/7_cts.odb

$(TU_LAYOUT)/stamps/route.sha: $(TU_LAYOUT)/7_cts.odb FORCE
	$(call tu_stamp,$(TU_LAYOUT)/7_cts.odb flow/route.tcl tools/hooks/route.tcl $(BACKEND_COMMON) $(TU_COMMON),$(tool_versions))

$(TU_LAYOUT)/8_route.odb: $(TU_LAYOUT)/stamps/route.sha
	$(call tu_stage,route)

tu-route: $(TU_LAYOUT)/8_route.odb

$(TU_LAYOUT)/stamps/finish.sha: $(TU_LAYOUT)/8_route.odb FORCE
	$(call tu_stamp,$(TU_LAYOUT)/8_route.odb flow/finish.tcl tools/hooks/finish.tcl $(BACKEND_COMMON) $(TU_COMMON),$(tool_versions))

$(TU_LAYOUT)/final/ruhr_ime.def: $(TU_LAYOUT)/stamps/finish.sha
	$(call tu_stage,finish)

# Parasitics of the routed layout from OpenROAD, for the swap
define tu_extract
	@echo "Extracting $(1) with OpenROAD, log in $(TU_BUILD)/logs/$(3).log"
	@$(TIME) -o $(TU_BUILD)/logs/$(3).time env EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
	  openroad -no_splash -exit flow/extract.tcl > $(TU_BUILD)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(TU_BUILD)/logs/$(3).log; echo "extraction of $(1) failed"; exit 1; }
	@cat $(TU_BUILD)/logs/$(3).time
endef

$(TU_BUILD)/stamps/base_extract.sha: $(TU_LAYOUT)/final/ruhr_ime.def FORCE
	$(call tu_stamp,$(TU_LAYOUT)/final/ruhr_ime.def flow/extract.tcl flow/settings.tcl,$(extract_version))

$(TU_BUILD)/base/ruhr_ime.spef: $(TU_BUILD)/stamps/base_extract.sha
	@mkdir -p $(@D)
	$(call tu_extract,$(TU_LAYOUT)/final/ruhr_ime.def,$@,base_extract)

# Hold repair on the routed layout
# The routing stage took the port budgets' reference register on estimated
# wires. This stage reads the SDC after OpenROAD's parasitics of the routed
# layout, as sign-off does, and repairs what that shows.
$(TU_BUILD)/stamps/hold_eco.sha: $(TU_BUILD)/base/ruhr_ime.spef FORCE
	$(call tu_stamp,$(TU_LAYOUT)/final/ruhr_ime.def $(TU_BUILD)/base/ruhr_ime.spef flow/hold_eco.tcl tools/hooks/hold_eco.tcl $(BACKEND_COMMON) $(TU_COMMON),$(tool_versions))

$(TU_HOLD)/final/ruhr_ime.def: $(TU_BUILD)/stamps/hold_eco.sha
	@mkdir -p $(TU_HOLD)/logs
	@echo "Running hold_eco for the two-unit derivative, log in $(TU_BUILD)/logs/hold_eco.log"
	@$(TIME) -o $(TU_BUILD)/logs/hold_eco.time $(run_tu_hold_eco) > $(TU_BUILD)/logs/hold_eco.log 2>&1 \
	  || { tail -n 30 $(TU_BUILD)/logs/hold_eco.log; echo "hold_eco failed"; exit 1; }
	@cat $(TU_BUILD)/logs/hold_eco.time
	@grep -h -E "^(Routed|Repaired) timing" $(TU_BUILD)/logs/hold_eco.log

$(TU_BUILD)/stamps/hold_extract.sha: $(TU_HOLD)/final/ruhr_ime.def FORCE
	$(call tu_stamp,$(TU_HOLD)/final/ruhr_ime.def flow/extract.tcl flow/settings.tcl,$(extract_version))

$(TU_BASE_SPEF): $(TU_BUILD)/stamps/hold_extract.sha
	$(call tu_extract,$(TU_HOLD)/final/ruhr_ime.def,$@,hold_extract)

# Threshold swap, the derivative's last stage
$(TU_BUILD)/stamps/vt_swap.sha: $(TU_BASE_SPEF) FORCE
	$(call tu_stamp,$(TU_HOLD)/final/ruhr_ime.def $(TU_BASE_SPEF) flow/vt_swap.tcl tools/hooks/vt_swap.tcl $(LEAK_COMMON) $(TU_COMMON),$(tool_versions))

$(TU_FINAL)/ruhr_ime.def: $(TU_BUILD)/stamps/vt_swap.sha
	@echo "Running vt_swap for the two-unit derivative, log in $(TU_BUILD)/logs/vt_swap.log"
	@$(TIME) -o $(TU_BUILD)/logs/vt_swap.time $(run_tu_swap) > $(TU_BUILD)/logs/vt_swap.log 2>&1 \
	  || { tail -n 30 $(TU_BUILD)/logs/vt_swap.log; echo "vt_swap failed"; exit 1; }
	@cat $(TU_BUILD)/logs/vt_swap.time
	@grep -h -E "^(Batch [0-9]+:|Swap changes|Swapped:)" $(TU_BUILD)/logs/vt_swap.log

# Parasitics of the swapped layout
$(TU_BUILD)/stamps/final_extract.sha: $(TU_FINAL)/ruhr_ime.def FORCE
	$(call tu_stamp,$(TU_FINAL)/ruhr_ime.def flow/extract.tcl flow/settings.tcl,$(extract_version))

$(TU_FINAL)/ruhr_ime.spef: $(TU_BUILD)/stamps/final_extract.sha
	$(call tu_extract,$(TU_FINAL)/ruhr_ime.def,$@,final_extract)

# GDS
$(TU_BUILD)/stamps/gds.sha: $(TU_FINAL)/ruhr_ime.def FORCE
	$(call tu_stamp,$(TU_FINAL)/ruhr_ime.def $(TU_FINAL)/layout_views.json scripts/merge_gds.py,$(shell python3 -c 'import klayout; print(klayout.__version__)'))

$(TU_FINAL)/ruhr_ime.gds: $(TU_BUILD)/stamps/gds.sha
	@echo "Streaming the two-unit derivative's GDS, log in $(TU_BUILD)/logs/gds.log"
	@$(TIME) -o $(TU_BUILD)/logs/gds.time python3 scripts/merge_gds.py $(TU_FINAL)/layout_views.json $@ > $(TU_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TU_BUILD)/logs/gds.log; echo "two-unit gds failed"; exit 1; }
	@cat $(TU_BUILD)/logs/gds.time

# Clock trees of the derivative at each mode and corner
tu-clock-report: $(TU_FINAL)/ruhr_ime.spef
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "Measuring the two-unit derivative's clock trees in $$mode at $$corner, log in $(TU_BUILD)/logs/clock_$${mode}_$$corner.log"; \
	  $(call run_tu_clock_report,$$mode,$$corner,$(TU_FINAL)) > $(TU_BUILD)/logs/clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h -E "^(FAIL|clock_report)" $(TU_BUILD)/logs/clock_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "tu-clock-report failed"; exit 1; fi

# Flow timing of the routed and the swapped layout
# One session for each layout, mode and corner, on OpenROAD's parasitics read
# before the SDC. The swapped layout must meet setup and hold in each.
tu-timing: $(TU_FINAL)/ruhr_ime.spef
	@mkdir -p $(TU_BUILD)/reports
	@failed=0; for layout in base final; do for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  folder=$(TU_HOLD)/final; spef=$(TU_BASE_SPEF); [ $$layout = final ] && folder=$(TU_FINAL) && spef=$(TU_FINAL)/ruhr_ime.spef; \
	  report=$(TU_BUILD)/reports/timing_$${layout}_$${mode}_$$corner.rpt; \
	  $(call run_tu_timing,$$mode,$$corner,$$folder,$$spef) > $$report 2>&1 || { tail -n 20 $$report; exit 1; }; \
	  line=$$(grep -h "^layout_timing $$mode $$corner" $$report) || { echo "tu-timing: no figures in $$report"; exit 1; }; \
	  echo "$$layout $$line"; \
	  if [ $$layout = final ] && echo "$$line" | grep -q -- "_ps -"; then failed=1; fi; \
	done; done; done; \
	if [ $$failed -ne 0 ]; then echo "tu-timing: the two-unit derivative misses setup or hold"; exit 1; fi

tu-layout: $(TU_FINAL)/ruhr_ime.gds $(TU_FINAL)/ruhr_ime.spef tu-clock-report

# Worst path out of each SRAM on the flow's timing
# Sign-off lists one path for each endpoint, so none of these shows there;
# the key table's read data into each decrypt unit is given in full.
.PHONY: tu-sram-paths
tu-sram-paths: $(TU_FINAL)/ruhr_ime.spef flow/two_units_paths.txt
	@mkdir -p $(TU_BUILD)/reports
	@env TIMING_PATHS=flow/two_units_paths.txt $(call run_tu_timing,func,SS,$(TU_FINAL),$(TU_FINAL)/ruhr_ime.spef) > $(TU_BUILD)/reports/sram_paths.rpt 2>&1 \
	  || { tail -n 20 $(TU_BUILD)/reports/sram_paths.rpt; exit 1; }
	@grep -h -E "^layout_timing (through|path)|^(Startpoint|Endpoint)|slack \(" $(TU_BUILD)/reports/sram_paths.rpt

# Bump feed points of the derivative's grid
# The committed copy in signoff/ must match the grid just built.
.PHONY: tu-power-sources tu-power-sources-check
tu-power-sources: $(TU_LAYOUT)/5_pdn.odb
	python3 scripts/power_sources.py $(TU_LAYOUT)/5_pdn.def $(TU_POWER_SOURCES)

tu-power-sources-check: $(TU_LAYOUT)/5_pdn.odb
	@mkdir -p $(TU_BUILD)/ci
	python3 scripts/power_sources.py $(TU_LAYOUT)/5_pdn.def $(TU_BUILD)/ci/power_sources.toml
	@cmp -s $(TU_BUILD)/ci/power_sources.toml $(TU_POWER_SOURCES) \
	  || { echo "$(TU_POWER_SOURCES) differs from the grid's feed points: run make tu-power-sources"; exit 1; }
	@echo "$(TU_POWER_SOURCES) matches the grid"

# Workload activity at the slice's ports at 900 MHz
# The top-level testbench's workload run on the derivative's RTL, with the
# ports dumped for the flow's power report and the views.
$(TU_BUILD)/stamps/workload.sha: $(TU_SRC)/applied.txt $(SIM_DIR)/fakeram_256x128.v FORCE
	$(call tu_stamp,$(TU_SRC)/tests/bench.f $(WORKLOAD_WRAPPER) $(SIM_DIR)/fakeram_256x128.v tools/two_units.mk $(addprefix $(TU_SRC)/,$(shell cat $(TU_SRC)/tests/bench.f 2>/dev/null)),$(tool_versions))

$(TU_BUILD)/power/workload_ports.vcd: $(TU_BUILD)/stamps/workload.sha
	@mkdir -p $(@D)
	@{ echo $(SIM_DIR)/fakeram_256x128.v; echo $(kit_cell_models); \
	  sed 's|^|$(TU_SRC)/|' $(TU_SRC)/tests/bench.f; echo $(WORKLOAD_WRAPPER); } > $(TU_BUILD)/power/workload.f
	@echo "Running the workload with the ports dumped, log in $(TU_BUILD)/power/workload.log"
	@$(call run_tu_workload_sim,$(TU_BUILD)/power/workload.f,$@) > $(TU_BUILD)/power/workload.log 2>&1 \
	  || { tail -n 20 $(TU_BUILD)/power/workload.log; echo "workload run failed"; exit 1; }
	@grep -q '^BENCH PASS$$' $(TU_BUILD)/power/workload.log || { echo "the workload run did not pass"; exit 1; }
	@grep -h "FIGURE round_units" $(TU_BUILD)/power/workload.log | head -n 1

# Flow power of the routed and the swapped layout at each corner
.PHONY: tu-power tu-census
tu-power: $(TU_BUILD)/power/workload_ports.vcd $(TU_FINAL)/ruhr_ime.spef
	@for layout in base final; do for corner in $(VIEW_CORNERS); do \
	  folder=$(TU_HOLD)/final; spef=$(TU_BASE_SPEF); [ $$layout = final ] && folder=$(TU_FINAL) && spef=$(TU_FINAL)/ruhr_ime.spef; \
	  report=$(TU_BUILD)/power/power_$${layout}_$$corner.rpt; \
	  $(call run_tu_flow_power,$$folder,$$spef,$$corner) > $$report 2>&1 \
	    || { tail -n 20 $$report; exit 1; }; \
	  grep -h "^flow_power $$corner total" $$report | sed "s/^/$$layout /" || { echo "no total in $$report"; exit 1; }; \
	done; done

# Cells by class and flavour before and after the swap
tu-census: $(TU_FINAL)/ruhr_ime.spef scripts/leakage_census.py
	@mkdir -p $(TU_BUILD)/reports
	@for layout in base final; do \
	  folder=$(TU_HOLD)/final; spef=$(TU_BASE_SPEF); [ $$layout = final ] && folder=$(TU_FINAL) && spef=$(TU_FINAL)/ruhr_ime.spef; \
	  echo "Taking the census of $$folder, log in $(TU_BUILD)/logs/census_$$layout.log"; \
	  $(call run_tu_census,$$folder/ruhr_ime.odb,$$spef,$(TU_BUILD)/reports/census_$$layout.tsv) \
	    > $(TU_BUILD)/logs/census_$$layout.log 2>&1 || { tail -n 20 $(TU_BUILD)/logs/census_$$layout.log; exit 1; }; \
	  python3 scripts/leakage_census.py $(TU_BUILD)/reports/census_$$layout.tsv $(TU_BUILD)/reports/census_$$layout.rpt || exit 1; \
	done

# LEF and one Liberty view for each corner, with the layout's leakage
$(TU_BUILD)/stamps/views.sha: $(TU_FINAL)/ruhr_ime.spef $(TU_BUILD)/power/workload_ports.vcd FORCE
	$(call tu_stamp,$(TU_FINAL)/ruhr_ime.def $(TU_FINAL)/ruhr_ime.spef $(TU_BUILD)/power/workload_ports.vcd flow/views.tcl $(BACKEND_COMMON) $(TU_COMMON),$(VIEW_CORNERS) $(tool_versions))

$(TU_BUILD)/views/ruhr_ime.lef: $(TU_BUILD)/stamps/views.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "Writing the two-unit derivative's $$corner views, log in $(TU_BUILD)/logs/views_$$corner.log"; \
	  $(TIME) -o $(TU_BUILD)/logs/views_$$corner.time $(call run_tu_view,$$corner) > $(TU_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(TU_BUILD)/logs/views_$$corner.log; echo "views $$corner failed"; exit 1; }; \
	  cat $(TU_BUILD)/logs/views_$$corner.time; \
	  grep -h "^Leakage" $(TU_BUILD)/logs/views_$$corner.log; \
	done

# Pin table of the derivative
# Its pins keep release 1.0's order on a longer edge, so the table is its own.
.PHONY: tu-pin-table tu-pin-table-check
tu-pin-table: $(TU_LAYOUT)/4_pins.odb
	python3 scripts/pin_table.py $(TU_LAYOUT)/4_pins.def $(TU_PIN_TABLE) --target tu-pin-table

tu-pin-table-check: $(TU_FINAL)/ruhr_ime.def
	@$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(TU_FINAL)/ruhr_ime.def PIN_TABLE=$(TU_PIN_TABLE) PIN_TABLE_TARGET=tu-pin-table

# Hand-off of the derivative
# GDS, LEF, Liberty at SS, TT and FF with the layout's leakage, netlist,
# SPEF, func and shift SDC, pin table and pin orders, each read back.
.PHONY: handoff-two-units handoff-two-units-views
handoff-two-units: $(TU_FINAL)/ruhr_ime.gds $(TU_BUILD)/views/ruhr_ime.lef tu-pin-table-check
	@$(MAKE) --no-print-directory handoff-two-units-views HANDOFF_ENV="$(two_units_env)" HANDOFF_LOGS=$(TU_BUILD)/logs PIN_TABLE=$(TU_PIN_TABLE) PIN_TABLE_TARGET=tu-pin-table

handoff-two-units-views:
	$(call assemble_handoff,$(TU_BUILD),$(TU_BUILD)/handoff)

# Equivalence of the derivative's layout netlist with its RTL
.PHONY: equivalence-two-units own-checks-two-units signoff-two-units
equivalence-two-units: $(TU_FINAL)/ruhr_ime.def
	@$(MAKE) --no-print-directory equivalence ROUND_UNITS=$(TU_ROUND_UNITS) EQ_RELEASE=two_units EQ_LAYOUT=$(TU_FINAL)/ruhr_ime.odb \
	  EQ_RTL="$(TU_RTL_SOURCES)" EQ_STAGES=$(TU_LAYOUT)/synth/stages EQ_SYNTH_STAMP=$(TU_LAYOUT)/stamps/synth.sha

# The project's own checks on the derivative's layout
# Scan shift through the 16 chains, the four-state check on its netlists,
# the floorplan check on its placement and final layout (outline, starting
# utilization, macros, pin order on each edge against release 1.0's, layers,
# chains), the threshold share and utilization, its pin table, and
# equivalence with its RTL.
own-checks-two-units: tu-layout
	@status=0; \
	$(MAKE) --no-print-directory scan-sim DFT_LAYOUT=$(TU_FINAL)/ruhr_ime.odb SCAN_CHAINS=$(TU_LAYOUT)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xprop DFT_LAYOUT=$(TU_FINAL)/ruhr_ime.odb XPROP_RTL=$(TU_SRC)/rtl \
	  XPROP_SYNTH_NETLIST=$(TU_LAYOUT)/synth/ruhr_ime.v || status=1; \
	echo "check-floorplan: two-unit derivative, placed layout and final layout $(TU_FINAL)/ruhr_ime.def"; \
	$(run_tu_floorplan_check) > $(TU_BUILD)/logs/check_floorplan_place.log 2>&1 || status=1; \
	grep -h -E "^(pass|FAIL|check_floorplan)" $(TU_BUILD)/logs/check_floorplan_place.log || status=1; \
	env PLACED_DEF=$(TU_FINAL)/ruhr_ime.def $(run_tu_floorplan_check) > $(TU_BUILD)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -h -E "^(pass|FAIL|check_floorplan)" $(TU_BUILD)/logs/check_floorplan.log || status=1; \
	mkdir -p $(TU_BUILD)/reports; \
	BUILD_DIR=$(TU_BUILD) CELLS_DEF=$(TU_FINAL)/ruhr_ime.def CELLS_REPORT=final_cells.rpt \
	  $(run_tu_cells_report) > $(TU_BUILD)/logs/final_cells.log 2>&1 || status=1; \
	cat $(TU_BUILD)/reports/final_cells.rpt || status=1; \
	$(MAKE) --no-print-directory tu-pin-table-check || status=1; \
	$(MAKE) --no-print-directory tu-power-sources-check || status=1; \
	$(MAKE) --no-print-directory equivalence-two-units || status=1; \
	exit $$status

# Sign-off of the derivative: its layout, the sign-off command on its
# configuration, and the own checks
TU_SIGNOFF_CONFIG := signoff/ruhr_ime_two_units.toml
TU_SIGNOFF_OUT := build/signoff/ruhr_ime_two_units
signoff-two-units: tu-layout tu-timing
	@status=0; \
	signoff run $(TU_SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_RELEASE) --out $(TU_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks-two-units || status=1; \
	$(MAKE) --no-print-directory tu-reset-edge || status=1; \
	$(MAKE) --no-print-directory tu-unit-tests || status=1; \
	exit $$status

# Floorplan check of the placed layout, as in CI
.PHONY: tu-check-floorplan
tu-check-floorplan: $(TU_LAYOUT)/6_place.odb
	@$(run_tu_floorplan_check) > $(TU_LAYOUT)/logs/check_floorplan.log 2>&1 \
	  || { grep -h -E "^(pass|FAIL|check_floorplan)" $(TU_LAYOUT)/logs/check_floorplan.log; tail -n 5 $(TU_LAYOUT)/logs/check_floorplan.log; exit 1; }
	@grep -h -E "^(pass|FAIL|check_floorplan)" $(TU_LAYOUT)/logs/check_floorplan.log

# Function checks and early sign-off of the derivative in CI
# The derivative's function runs through its own configuration; the early
# run reads the placed layout.
.PHONY: tu-function tu-early tu-reset-edge tu-unit-tests
tu-function: $(TU_SRC)/applied.txt
	signoff run $(TU_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_two_units_function -j $(SIGNOFF_THREADS)

tu-early: $(TU_LAYOUT)/6_place.odb
	signoff run $(TU_SIGNOFF_CONFIG) --early $(TU_LAYOUT)/6_place.def --out build/signoff/ci_two_units_early -j $(SIGNOFF_THREADS)

# The reset-edge rule of release 1.3 at two units
tu-reset-edge: $(TU_SRC)/applied.txt
	@RESET_EDGE_WORK_DIR=$(CURDIR)/$(TU_BUILD)/reset_edge_check bash tests/directed/run_reset_edge.sh --rtl $(TU_SRC)/rtl \
	  --rule check --reset all --version 0x0001_0003

# The unit testbenches in the derivative's copy, the core's at two units
tu-unit-tests: $(TU_SRC)/applied.txt
	@status=0; \
	for script in $(TU_SRC)/tests/unit/run_*.sh; do \
	  echo "Running $$script"; \
	  CORE_WORK_DIR=$(CURDIR)/$(TU_BUILD)/units/core ROUND_UNITS=$(TU_ROUND_UNITS) bash $$script || status=1; \
	done; \
	exit $$status

# Pictures of the derivative's layout
.PHONY: picture-two-units tu-units
picture-two-units: $(TU_FINAL)/ruhr_ime.def scripts/layout_picture.py
	@mkdir -p doc/images $(TU_BUILD)/reports
	python3 scripts/layout_picture.py $(TU_FINAL)/ruhr_ime.def doc/images/layout_two_units.png \
	  --report $(TU_BUILD)/reports/picture_units.rpt > $(TU_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 5 $(TU_BUILD)/logs/picture.log; exit 1; }
	@grep -E "^(Assigned|Other|Wrote)" $(TU_BUILD)/logs/picture.log

# Cells of each unit by flavour, before and after the swap, for the run record
tu-units: $(TU_FINAL)/ruhr_ime.def scripts/layout_picture.py
	@mkdir -p $(TU_BUILD)/reports
	@for layout in base final; do \
	  folder=$(TU_HOLD)/final; [ $$layout = final ] && folder=$(TU_FINAL); \
	  python3 scripts/layout_picture.py $$folder/ruhr_ime.def $(TU_BUILD)/reports/units_$$layout.png \
	    --report $(TU_BUILD)/reports/units_$$layout.rpt > $(TU_BUILD)/logs/units_$$layout.log 2>&1 \
	    || { tail -n 5 $(TU_BUILD)/logs/units_$$layout.log; exit 1; }; \
	  echo "Units of the $$layout layout:"; sed -n '/^Unit /,$$p' $(TU_BUILD)/reports/units_$$layout.rpt; \
	done
