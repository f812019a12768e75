# Release 1.7: the 900 MHz spare-cell base
# Included by the Makefile after flow/power_up.mk. Release 1.6's RTL is laid
# out anew by release 1.4's stages at 1111 ps, in release 1.0's outline,
# pins, floorplan and grid, with a spare stage between the grid and
# placement. Releases 1.0 to 1.6 read none of it.

SPARE_BUILD := build/spares
SPARE_LAYOUT := $(SPARE_BUILD)/layout
SPARE_FINAL := $(SPARE_BUILD)/final
SPARE_PERIOD_PS := 1111
SPARE_SET := flow/spare_set.txt

# Clock-pin slew bound of the clock measurement at every mode and corner:
# sign-off's limit at TT, held at SS and FF too (plan, Spare cells)
SPARE_CLOCK_SLEW_PS := 60
SPARE_COMMON := $(STAGE_COMMON) tools/spares.mk

# Port activity of release 1.6's workload at 900 MHz, which release 1.7
# shares since its function is release 1.6's
SPARE_VCD := $(pu_BUILD)/power/workload_ports.vcd

include tools/spares.mk

.PHONY: sp-synth sp-spares sp-place sp-cts sp-route sp-layout sp-clock-report sp-timing

define spare_stamp
	@mkdir -p $(@D) $(SPARE_LAYOUT)/logs $(SPARE_BUILD)/logs
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "Inputs of release 1.7's $(basename $(@F)) changed"; fi
endef

define spare_stage
	@echo "Running $(1) for release 1.7, log in $(SPARE_LAYOUT)/logs/$(1).log"
	@$(TIME) -o $(SPARE_LAYOUT)/logs/$(1).time $(call run_spare_stage,$(1)) > $(SPARE_LAYOUT)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(SPARE_LAYOUT)/logs/$(1).log; echo "$(1) failed"; exit 1; }
	@cat $(SPARE_LAYOUT)/logs/$(1).time
endef

# Synthesis of release 1.6's RTL for 1111 ps
$(SPARE_LAYOUT)/stamps/synth.sha: $(PU_SRC)/applied.txt FORCE
	$(call spare_stamp,$(PU_RTL_SOURCES) tools/synth.tcl flow/settings.tcl constraints/func.sdc tools/spares.mk,ROUND_UNITS=$(ROUND_UNITS) CLK_PERIOD_PS=$(SPARE_PERIOD_PS) $(tool_versions))

$(SPARE_LAYOUT)/synth/ruhr_ime.v: $(SPARE_LAYOUT)/stamps/synth.sha
	@echo "Running synthesis for release 1.7, log in $(SPARE_LAYOUT)/logs/synth.log"
	@rm -rf $(SPARE_LAYOUT)/synth/stages
	@$(TIME) -o $(SPARE_LAYOUT)/logs/synth.time $(run_spare_synth) > $(SPARE_LAYOUT)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(SPARE_LAYOUT)/logs/synth.log; echo "release 1.7 synthesis failed"; exit 1; }
	@cat $(SPARE_LAYOUT)/logs/synth.time
	@grep -h "FLOW-04[02]" $(SPARE_LAYOUT)/logs/synth.log || true

sp-synth: $(SPARE_LAYOUT)/synth/ruhr_ime.v

# Floorplan, scan swap, pins and grid, as release 1.0's
$(SPARE_LAYOUT)/stamps/floorplan.sha: $(SPARE_LAYOUT)/synth/ruhr_ime.v FORCE
	$(call spare_stamp,$(SPARE_LAYOUT)/synth/ruhr_ime.v flow/floorplan.tcl constraints/func.sdc $(SPARE_COMMON),$(tool_versions))

$(SPARE_LAYOUT)/2_floorplan.odb: $(SPARE_LAYOUT)/stamps/floorplan.sha
	$(call spare_stage,floorplan)

$(SPARE_LAYOUT)/stamps/scan_swap.sha: $(SPARE_LAYOUT)/2_floorplan.odb FORCE
	$(call spare_stamp,$(SPARE_LAYOUT)/2_floorplan.odb flow/scan_swap.tcl $(SPARE_COMMON),$(tool_versions))

$(SPARE_LAYOUT)/3_scan.odb: $(SPARE_LAYOUT)/stamps/scan_swap.sha
	$(call spare_stage,scan_swap)

$(SPARE_LAYOUT)/stamps/pins.sha: $(SPARE_LAYOUT)/3_scan.odb FORCE
	$(call spare_stamp,$(SPARE_LAYOUT)/3_scan.odb flow/pins.tcl pins/south_pin_order.txt pins/north_pin_order.txt $(SPARE_COMMON),$(tool_versions))

$(SPARE_LAYOUT)/4_pins.odb: $(SPARE_LAYOUT)/stamps/pins.sha
	$(call spare_stage,pins)

$(SPARE_LAYOUT)/stamps/pdn.sha: $(SPARE_LAYOUT)/4_pins.odb FORCE
	$(call spare_stamp,$(SPARE_LAYOUT)/4_pins.odb flow/pdn.tcl tools/hooks/pdn.tcl $(SPARE_COMMON),$(tool_versions))

$(SPARE_LAYOUT)/5_pdn.odb: $(SPARE_LAYOUT)/stamps/pdn.sha
	$(call spare_stage,pdn)

# Spare groups, fixed before placement
$(SPARE_LAYOUT)/stamps/spares.sha: $(SPARE_LAYOUT)/5_pdn.odb FORCE
	$(call spare_stamp,$(SPARE_LAYOUT)/5_pdn.odb flow/spares.tcl flow/spare_set.tcl $(SPARE_SET) tools/hooks/spares.tcl $(SPARE_COMMON),$(tool_versions))

$(SPARE_LAYOUT)/5_spares.odb: $(SPARE_LAYOUT)/stamps/spares.sha
	$(call spare_stage,spares)
	@cat $(SPARE_LAYOUT)/reports/spares.rpt

sp-spares: $(SPARE_LAYOUT)/5_spares.odb

# Placement
$(SPARE_LAYOUT)/stamps/place.sha: $(SPARE_LAYOUT)/5_spares.odb FORCE
	$(call spare_stamp,$(SPARE_LAYOUT)/5_spares.odb flow/place.tcl flow/spare_clocks.tcl flow/spare_set.tcl $(SPARE_SET) flow/unit_regions.tcl flow/lane_paths.tcl flow/scan_stitch.tcl flow/report_cells.tcl tools/hooks/place.tcl constraints/func.sdc $(SPARE_COMMON),$(tool_versions))

$(SPARE_LAYOUT)/6_place.odb: $(SPARE_LAYOUT)/stamps/place.sha
	$(call spare_stage,place)

sp-place: $(SPARE_LAYOUT)/6_place.odb

# Clock tree, routing and finishing
$(SPARE_LAYOUT)/stamps/cts.sha: $(SPARE_LAYOUT)/6_place.odb FORCE
	$(call spare_stamp,$(SPARE_LAYOUT)/6_place.odb flow/cts.tcl flow/scan_reorder.tcl tools/hooks/cts.tcl $(BACKEND_COMMON) $(SPARE_COMMON),$(tool_versions))

$(SPARE_LAYOUT)/7_cts.odb: $(SPARE_LAYOUT)/stamps/cts.sha
	$(call spare_stage,cts)

sp-cts: $(SPARE_LAYOUT)/7_cts.odb

$(SPARE_LAYOUT)/stamps/route.sha: $(SPARE_LAYOUT)/7_cts.odb FORCE
	$(call spare_stamp,$(SPARE_LAYOUT)/7_cts.odb flow/route.tcl tools/hooks/route.tcl $(BACKEND_COMMON) $(SPARE_COMMON),$(tool_versions))

$(SPARE_LAYOUT)/8_route.odb: $(SPARE_LAYOUT)/stamps/route.sha
	$(call spare_stage,route)

sp-route: $(SPARE_LAYOUT)/8_route.odb

$(SPARE_LAYOUT)/stamps/finish.sha: $(SPARE_LAYOUT)/8_route.odb FORCE
	$(call spare_stamp,$(SPARE_LAYOUT)/8_route.odb flow/finish.tcl tools/hooks/finish.tcl $(BACKEND_COMMON) $(SPARE_COMMON),$(tool_versions))

$(SPARE_LAYOUT)/final/ruhr_ime.def: $(SPARE_LAYOUT)/stamps/finish.sha
	$(call spare_stage,finish)

# Parasitics of the routed layout from OpenROAD, for the swap
define spare_extract
	@echo "Extracting $(1) with OpenROAD, log in $(SPARE_BUILD)/logs/$(3).log"
	@$(TIME) -o $(SPARE_BUILD)/logs/$(3).time env EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
	  openroad -no_splash -exit flow/extract.tcl > $(SPARE_BUILD)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(SPARE_BUILD)/logs/$(3).log; echo "extraction of $(1) failed"; exit 1; }
	@cat $(SPARE_BUILD)/logs/$(3).time
endef

$(SPARE_BUILD)/stamps/base_extract.sha: $(SPARE_LAYOUT)/final/ruhr_ime.def FORCE
	$(call spare_stamp,$(SPARE_LAYOUT)/final/ruhr_ime.def flow/extract.tcl flow/settings.tcl,$(extract_version))

$(SPARE_BUILD)/base/ruhr_ime.spef: $(SPARE_BUILD)/stamps/base_extract.sha
	@mkdir -p $(@D)
	$(call spare_extract,$(SPARE_LAYOUT)/final/ruhr_ime.def,$@,base_extract)

# Threshold swap, the last stage
$(SPARE_BUILD)/stamps/vt_swap.sha: $(SPARE_BUILD)/base/ruhr_ime.spef FORCE
	$(call spare_stamp,$(SPARE_LAYOUT)/final/ruhr_ime.def $(SPARE_BUILD)/base/ruhr_ime.spef flow/vt_swap.tcl tools/hooks/vt_swap.tcl $(LEAK_COMMON) $(SPARE_COMMON),$(tool_versions))

$(SPARE_FINAL)/ruhr_ime.def: $(SPARE_BUILD)/stamps/vt_swap.sha
	@echo "Running vt_swap for release 1.7, log in $(SPARE_BUILD)/logs/vt_swap.log"
	@$(TIME) -o $(SPARE_BUILD)/logs/vt_swap.time $(run_spare_swap) > $(SPARE_BUILD)/logs/vt_swap.log 2>&1 \
	  || { tail -n 30 $(SPARE_BUILD)/logs/vt_swap.log; echo "vt_swap failed"; exit 1; }
	@cat $(SPARE_BUILD)/logs/vt_swap.time
	@grep -h -E "^(Batch [0-9]+:|Swap changes|Swapped:)" $(SPARE_BUILD)/logs/vt_swap.log

# Parasitics of the swapped layout
$(SPARE_BUILD)/stamps/final_extract.sha: $(SPARE_FINAL)/ruhr_ime.def FORCE
	$(call spare_stamp,$(SPARE_FINAL)/ruhr_ime.def flow/extract.tcl flow/settings.tcl,$(extract_version))

$(SPARE_FINAL)/ruhr_ime.spef: $(SPARE_BUILD)/stamps/final_extract.sha
	$(call spare_extract,$(SPARE_FINAL)/ruhr_ime.def,$@,final_extract)

# GDS
$(SPARE_BUILD)/stamps/gds.sha: $(SPARE_FINAL)/ruhr_ime.def FORCE
	$(call spare_stamp,$(SPARE_FINAL)/ruhr_ime.def $(SPARE_FINAL)/layout_views.json scripts/merge_gds.py,$(shell python3 -c 'import klayout; print(klayout.__version__)'))

$(SPARE_FINAL)/ruhr_ime.gds: $(SPARE_BUILD)/stamps/gds.sha
	@echo "Streaming release 1.7's GDS, log in $(SPARE_BUILD)/logs/gds.log"
	@$(TIME) -o $(SPARE_BUILD)/logs/gds.time python3 scripts/merge_gds.py $(SPARE_FINAL)/layout_views.json $@ > $(SPARE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(SPARE_BUILD)/logs/gds.log; echo "release 1.7 gds failed"; exit 1; }
	@cat $(SPARE_BUILD)/logs/gds.time

# Clock trees at each mode and corner
sp-clock-report: $(SPARE_FINAL)/ruhr_ime.spef
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "Measuring release 1.7's clock trees in $$mode at $$corner, log in $(SPARE_BUILD)/logs/clock_$${mode}_$$corner.log"; \
	  $(call run_spare_clock_report,$$mode,$$corner,$(SPARE_FINAL)) > $(SPARE_BUILD)/logs/clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h -E "^(FAIL|clock_report)" $(SPARE_BUILD)/logs/clock_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "sp-clock-report failed"; exit 1; fi

# Flow timing of the routed and the swapped layout
# One session for each layout, mode and corner, on OpenROAD's parasitics read
# before the SDC. The swapped layout must meet setup and hold in each.
sp-timing: $(SPARE_FINAL)/ruhr_ime.spef
	@mkdir -p $(SPARE_BUILD)/reports
	@failed=0; for layout in base final; do for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  folder=$(SPARE_LAYOUT)/final; [ $$layout = final ] && folder=$(SPARE_FINAL); \
	  report=$(SPARE_BUILD)/reports/timing_$${layout}_$${mode}_$$corner.rpt; \
	  $(call run_spare_timing,$$mode,$$corner,$$folder,$(SPARE_BUILD)/$$layout/ruhr_ime.spef) > $$report 2>&1 || { tail -n 20 $$report; exit 1; }; \
	  line=$$(grep -h "^layout_timing $$mode $$corner" $$report) || { echo "sp-timing: no figures in $$report"; exit 1; }; \
	  echo "$$layout $$line"; \
	  if [ $$layout = final ] && echo "$$line" | grep -q -- "_ps -"; then failed=1; fi; \
	done; done; done; \
	if [ $$failed -ne 0 ]; then echo "sp-timing: release 1.7 misses setup or hold"; exit 1; fi

sp-layout: $(SPARE_FINAL)/ruhr_ime.gds $(SPARE_FINAL)/ruhr_ime.spef sp-clock-report

# Flow power of the routed and the swapped layout at each corner
.PHONY: sp-power sp-census
sp-power: $(SPARE_VCD) $(SPARE_FINAL)/ruhr_ime.spef
	@for layout in base final; do for corner in $(VIEW_CORNERS); do \
	  folder=$(SPARE_LAYOUT)/final; [ $$layout = final ] && folder=$(SPARE_FINAL); \
	  report=$(SPARE_BUILD)/power/power_$${layout}_$$corner.rpt; mkdir -p $(SPARE_BUILD)/power; \
	  $(call run_spare_flow_power,$$folder,$(SPARE_BUILD)/$$layout/ruhr_ime.spef,$$corner) > $$report 2>&1 \
	    || { tail -n 20 $$report; exit 1; }; \
	  grep -h "^flow_power $$corner total" $$report | sed "s/^/$$layout /" || { echo "no total in $$report"; exit 1; }; \
	done; done

# Cells by class and flavour before and after the swap
sp-census: $(SPARE_FINAL)/ruhr_ime.spef scripts/leakage_census.py
	@mkdir -p $(SPARE_BUILD)/reports
	@for layout in base final; do \
	  folder=$(SPARE_LAYOUT)/final; [ $$layout = final ] && folder=$(SPARE_FINAL); \
	  echo "Taking the census of $$folder, log in $(SPARE_BUILD)/logs/census_$$layout.log"; \
	  $(call run_spare_census,$$folder/ruhr_ime.odb,$(SPARE_BUILD)/$$layout/ruhr_ime.spef,$(SPARE_BUILD)/reports/census_$$layout.tsv) \
	    > $(SPARE_BUILD)/logs/census_$$layout.log 2>&1 || { tail -n 20 $(SPARE_BUILD)/logs/census_$$layout.log; exit 1; }; \
	  python3 scripts/leakage_census.py $(SPARE_BUILD)/reports/census_$$layout.tsv $(SPARE_BUILD)/reports/census_$$layout.rpt || exit 1; \
	done

# LEF and one Liberty view for each corner, with the layout's leakage
$(SPARE_BUILD)/stamps/views.sha: $(SPARE_FINAL)/ruhr_ime.spef $(SPARE_VCD) FORCE
	$(call spare_stamp,$(SPARE_FINAL)/ruhr_ime.def $(SPARE_FINAL)/ruhr_ime.spef $(SPARE_VCD) flow/views.tcl $(BACKEND_COMMON) $(SPARE_COMMON),$(VIEW_CORNERS) $(tool_versions))

$(SPARE_BUILD)/views/ruhr_ime.lef: $(SPARE_BUILD)/stamps/views.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "Writing release 1.7's $$corner views, log in $(SPARE_BUILD)/logs/views_$$corner.log"; \
	  $(TIME) -o $(SPARE_BUILD)/logs/views_$$corner.time $(call run_spare_view,$$corner) > $(SPARE_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(SPARE_BUILD)/logs/views_$$corner.log; echo "views $$corner failed"; exit 1; }; \
	  cat $(SPARE_BUILD)/logs/views_$$corner.time; \
	  grep -h "^Leakage" $(SPARE_BUILD)/logs/views_$$corner.log; \
	done

# Equivalence of the final netlist with release 1.6's RTL
# The spares' outputs reach no output or register function: the gates' are
# open and the flip-flops' feed only scan inputs, which scan_en low leaves
# unread, so the proof must match every other register and port.
.PHONY: equivalence-spares own-checks-spares signoff-spares sp-check-floorplan sp-early picture-spares
equivalence-spares: $(SPARE_FINAL)/ruhr_ime.def
	@$(MAKE) --no-print-directory equivalence EQ_RELEASE=spares EQ_LAYOUT=$(SPARE_FINAL)/ruhr_ime.odb \
	  EQ_RTL="$(PU_RTL_SOURCES)" EQ_STAGES=$(SPARE_LAYOUT)/synth/stages EQ_SYNTH_STAMP=$(SPARE_LAYOUT)/stamps/synth.sha

# The project's own checks on release 1.7's layout
# Release 1.6's checks on the new layout (scan shift through the chains with
# the spares in them, the four-state check, the floorplan check on the placed
# and final layout, the threshold share, the pin table, equivalence, the reset
# check from random start states on the final netlist), and the spare check.
own-checks-spares: sp-layout
	@status=0; \
	$(MAKE) --no-print-directory scan-sim DFT_LAYOUT=$(SPARE_FINAL)/ruhr_ime.odb SCAN_CHAINS=$(SPARE_LAYOUT)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xprop DFT_LAYOUT=$(SPARE_FINAL)/ruhr_ime.odb XPROP_RTL=$(PU_SRC)/rtl \
	  XPROP_SYNTH_NETLIST=$(SPARE_LAYOUT)/synth/ruhr_ime.v || status=1; \
	echo "check-floorplan: release 1.7, placed layout and final layout $(SPARE_FINAL)/ruhr_ime.def"; \
	$(run_spare_floorplan_check) > $(SPARE_BUILD)/logs/check_floorplan_place.log 2>&1 || status=1; \
	grep -h -E "^(pass|FAIL|check_floorplan)" $(SPARE_BUILD)/logs/check_floorplan_place.log || status=1; \
	env PLACED_DEF=$(SPARE_FINAL)/ruhr_ime.def $(run_spare_floorplan_check) > $(SPARE_BUILD)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -h -E "^(pass|FAIL|check_floorplan)" $(SPARE_BUILD)/logs/check_floorplan.log || status=1; \
	mkdir -p $(SPARE_BUILD)/reports; \
	BUILD_DIR=$(SPARE_BUILD) CELLS_DEF=$(SPARE_FINAL)/ruhr_ime.def CELLS_REPORT=final_cells.rpt \
	  $(run_spare_cells_report) > $(SPARE_BUILD)/logs/final_cells.log 2>&1 || status=1; \
	cat $(SPARE_BUILD)/reports/final_cells.rpt || status=1; \
	$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(SPARE_FINAL)/ruhr_ime.def || status=1; \
	$(MAKE) --no-print-directory equivalence-spares || status=1; \
	$(MAKE) --no-print-directory power-up-reset-netlist PU_RESET_LAYOUT=$(SPARE_FINAL)/ruhr_ime.odb || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory spare-check-negative || status=1; \
	$(MAKE) --no-print-directory spare-table-check || status=1; \
	exit $$status

# Sign-off of release 1.7: its layout, the sign-off command on its
# configuration, and the own checks
SPARE_SIGNOFF_CONFIG := signoff/ruhr_ime_spares.toml
SPARE_SIGNOFF_OUT := build/signoff/ruhr_ime_spares
signoff-spares: sp-layout sp-timing
	@status=0; \
	signoff run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_RELEASE) --out $(SPARE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks-spares || status=1; \
	exit $$status

# Floorplan check and early sign-off of the placed layout
sp-check-floorplan: $(SPARE_LAYOUT)/6_place.odb
	@$(run_spare_floorplan_check) > $(SPARE_LAYOUT)/logs/check_floorplan.log 2>&1 \
	  || { grep -h -E "^(pass|FAIL|check_floorplan)" $(SPARE_LAYOUT)/logs/check_floorplan.log; tail -n 5 $(SPARE_LAYOUT)/logs/check_floorplan.log; exit 1; }
	@grep -h -E "^(pass|FAIL|check_floorplan)" $(SPARE_LAYOUT)/logs/check_floorplan.log

sp-early: $(SPARE_LAYOUT)/6_place.odb
	signoff run $(SPARE_SIGNOFF_CONFIG) --early $(SPARE_LAYOUT)/6_place.def --out build/signoff/sp_early -j $(SIGNOFF_THREADS)

# Metal-only rehearsal
# Rewires a NAND2, an XOR2, the buffer and a flip-flop of every group to
# nearby signals and reroutes only the touched nets on a copy of the final
# layout, which must route clean with no cell changed.
.PHONY: sp-eco-trial
sp-eco-trial: $(SPARE_FINAL)/ruhr_ime.def
	@echo "Rehearsing a metal-only change on every spare group, log in $(SPARE_BUILD)/logs/spare_eco_trial.log"
	@$(TIME) -o $(SPARE_BUILD)/logs/spare_eco_trial.time $(run_spare_eco_trial) > $(SPARE_BUILD)/logs/spare_eco_trial.log 2>&1 \
	  || { tail -n 20 $(SPARE_BUILD)/logs/spare_eco_trial.log; echo "the rehearsal failed"; exit 1; }
	@cat $(SPARE_BUILD)/logs/spare_eco_trial.time
	@grep -h "^Rehearsal:" $(SPARE_BUILD)/logs/spare_eco_trial.log

# Picture with the spare groups marked
picture-spares: $(SPARE_FINAL)/ruhr_ime.def scripts/layout_picture.py
	@mkdir -p doc/images $(SPARE_BUILD)/reports
	python3 scripts/layout_picture.py $(SPARE_FINAL)/ruhr_ime.def doc/images/layout_ruhr_ime_spares.png \
	  --spares $(SPARE_LAYOUT)/spares.tsv \
	  --report $(SPARE_BUILD)/reports/picture_units.rpt > $(SPARE_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 5 $(SPARE_BUILD)/logs/picture.log; exit 1; }
	@grep -E "^(Assigned|Other|Marked|Wrote)" $(SPARE_BUILD)/logs/picture.log

# Hand-off of release 1.7
# Release 1.7 keeps release 1.0's pins and outline, so its LEF and pin table
# must equal release 1.0's. The spare table goes with the views.
.PHONY: handoff-spares handoff-spares-views
handoff-spares: $(SPARE_FINAL)/ruhr_ime.gds $(SPARE_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef
	@$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(SPARE_FINAL)/ruhr_ime.def
	@cmp $(SPARE_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef \
	  && echo "Release 1.7's LEF equals release 1.0's ($(VIEWS)/ruhr_ime.lef)" \
	  || { diff $(VIEWS)/ruhr_ime.lef $(SPARE_BUILD)/views/ruhr_ime.lef | head -n 20; echo "Release 1.7's LEF differs from release 1.0's"; exit 1; }
	@$(MAKE) --no-print-directory handoff-spares-views HANDOFF_ENV="$(spare_env)" HANDOFF_LOGS=$(SPARE_BUILD)/logs

handoff-spares-views:
	$(call assemble_handoff,$(SPARE_BUILD),$(SPARE_BUILD)/handoff)
	@$(MAKE) --no-print-directory spare-table SPARE_TABLE=$(SPARE_BUILD)/handoff/ruhr_ime_spares.csv
	@$(MAKE) --no-print-directory spare-table-check SPARE_TABLE=$(SPARE_BUILD)/handoff/ruhr_ime_spares.csv
	@cd $(SPARE_BUILD)/handoff && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "Spare table in $(SPARE_BUILD)/handoff/ruhr_ime_spares.csv"
