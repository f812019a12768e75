# Ruhr-IME build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

ROUND_UNITS ?= 1
BUILD := build/flow
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
TIME := /usr/bin/time -f "%e s wall, %M kB peak"
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The 1 GHz grade passes its period and settings to its own sessions only;
# from the shell they would reach the 900 MHz builds too.
unexport CLK_PERIOD_PS GRADE_SETTINGS

include tools/flow.mk
include tools/equivalence.mk
include tools/bench.mk
-include tests/dft.mk

.PHONY: help flow synth floorplan scan pins pdn place image pin-order check-floorplan clean-flow FORCE

help:
	@echo "Flow targets:"
	@echo "  make synth            synthesis at the slow corner ($(BUILD)/synth)"
	@echo "  make floorplan        outline, rows, macros and taps"
	@echo "  make scan             scan flop swap"
	@echo "  make pins             pins from pins/*_pin_order.txt"
	@echo "  make pdn              power grid and bump feed points"
	@echo "  make place            placement and its timing report"
	@echo "  make image            picture of the placed design"
	@echo "  make check-floorplan  floorplan and scan targets on the placed design"
	@echo "  make pin-order        regenerate pins/*_pin_order.txt"
	@echo "  make flow             all of the above through placement"
	@echo ""
	@echo "Checks:"
	@echo "  make ci               every check of continuous integration, with a summary"
	@echo "  make model-test       reference model tests"
	@echo "  make vector-check     known-answer vectors against the model"
	@echo "  make function         sign-off checks $(CI_CHECKS)"
	@echo "  make equivalence      placed netlist proved equal to the RTL"
	@echo "  make early            early sign-off of the placed design"
	@echo "  make unit-tests       unit testbenches"
	@echo "  make power-sources    write the bump feed points of the grid to signoff/"
	@echo "  make bench-sim        one testbench run in the simulator (TEST=, SEED=)"
	@echo "  make bench-verilator  one testbench run in Verilator (TEST=, SEED=)"
	@echo ""
	@echo "Back end and hand-off:"
	@echo "  make layout           the flow to GDS, views and clock measurements"
	@echo "  make signoff          every release and grade: layouts, sign-off runs and own checks"
	@echo "  make signoff-current  the same for release 1.9, the current release, at 900 MHz, 1 GHz and two units"
	@echo "  make handoff          release 1.9's hand-off views at 900 MHz, 1 GHz and two units, each read back"
	@echo "  make handoff-base     release 1.0's hand-off views in $(BUILD)/handoff, each read back"
	@echo "  make handoff-check    read-backs of the views in HANDOFF_DIR"
	@echo "  make pin-table        regenerate pins/ruhr_ime_pin_table.csv"
	@echo "  make pin-table-check  committed pin table against the layout's pins"
	@echo "  make added-cells      cells added after placement, by class"
	@echo "  make picture          release 1.0's floorplan picture (doc/images/layout.png)"
	@echo ""
	@echo "Release 1.1 (the ECO on release 1.0's layout, in build/eco):"
	@echo "  make eco-source       patched copy of rtl/ and tests/ in build/eco/src"
	@echo "  make eco-layout       synthesis of the patched RTL and the ECO, to GDS and clock measurements"
	@echo "  make signoff-eco      the ECO layout, its sign-off run and the own checks on it"
	@echo "  make own-checks-eco   the own checks on the ECO layout, equivalence included"
	@echo "  make handoff-eco      release 1.1's hand-off views, LEF and pin table checked against 1.0's"
	@echo "  make eco-frozen       regenerate signoff/ruhr_ime_eco_frozen.toml from the ECO's change list"
	@echo "  make eco-function     sign-off's function checks on the patched copy (in make signoff)"
	@echo "  make eco-unit-tests   the unit testbenches that the patches add or change"
	@echo "  make reset-edge-eco   the reset-edge test in record mode on release 1.1's RTL"
	@echo "  make picture-eco      release 1.1's picture from the ECO layout"
	@echo ""
	@echo "Release 1.2 (the threshold swap on release 1.1's layout, in build/leakage):"
	@echo "  make leakage-census   release 1.1's cells by class and flavour, leakage and slack"
	@echo "  make leakage-layout   the swap, to GDS, parasitics and clock measurements"
	@echo "  make leakage-timing   flow timing of releases 1.1 and 1.2, a session a mode and corner"
	@echo "  make leakage-trace    release 1.1's flow timing against sign-off's, one change at a time"
	@echo "  make signoff-leakage  the swapped layout, its sign-off run and the own checks on it"
	@echo "  make own-checks-leakage  the own checks on the swapped layout, equivalence included"
	@echo "  make picture-leakage  the swapped layout's pictures"
	@echo "  make handoff-leakage  release 1.2's hand-off views"
	@echo ""
	@echo "Release 1.3 (the reset-edge ECO on release 1.2's layout, in build/reset_edge):"
	@echo "  make edge-source      copy of rtl/ and tests/ with release 1.1's and 1.3's patches"
	@echo "  make edge-layout      synthesis and the ECO, to GDS, OpenROAD parasitics, clock and timing reports"
	@echo "  make edge-timing      flow timing of releases 1.2 and 1.3 with the new paths in full"
	@echo "  make edge-census      cells by class and flavour of releases 1.2 and 1.3"
	@echo "  make edge-power       flow power of releases 1.2 and 1.3 at each corner"
	@echo "  make signoff-edge     the ECO layout, its sign-off run and the own checks on it"
	@echo "  make own-checks-edge  the own checks on release 1.3's layout, equivalence and reset edge included"
	@echo "  make edge-frozen      regenerate signoff/ruhr_ime_reset_edge_frozen.toml"
	@echo "  make edge-function    sign-off's function checks on release 1.3's copy (as in CI)"
	@echo "  make edge-unit-tests  the unit testbenches that release 1.3's patches change"
	@echo "  make reset-edge       the reset-edge rule checked on release 1.3 (as in CI)"
	@echo "  make reset-edge-negative  the same check on release 1.1, which must fail"
	@echo "  make swap-stop-check  release 1.2's swap stage with a cell moved, which must stop"
	@echo "  make handoff-edge     release 1.3's hand-off views, LEF and pin table checked against 1.0's"
	@echo "  make picture-edge     the README's picture from release 1.3's layout"
	@echo ""
	@echo "Release 1.4 (the 1 GHz grade of release 1.3, laid out anew in build/grade_1ghz):"
	@echo "  make grade-place      synthesis for 1000 ps and the layout through placement"
	@echo "  make grade-layout     the layout to GDS, with the threshold swap, parasitics and clock measurements"
	@echo "  make grade-timing     flow timing before and after the swap, a session a mode and corner"
	@echo "  make grade-census     cells by class and flavour before and after the swap"
	@echo "  make grade-power      flow power before and after the swap at each corner, on the workload at 1 GHz"
	@echo "  make signoff-grade    the grade's layout, its sign-off run and the own checks on it"
	@echo "  make own-checks-grade the own checks on the grade's layout, equivalence included"
	@echo "  make grade-function   sign-off's function checks through the grade's configuration"
	@echo "  make grade-early      early sign-off of the grade's placed layout"
	@echo "  make handoff-grade    the grade's hand-off views, LEF and pin table checked against release 1.0's"
	@echo "  make picture-grade    the grade's picture (doc/images/layout_1ghz.png)"
	@echo ""
	@echo "Release 1.5 (the two-unit derivative of release 1.3, laid out anew in build/two_units):"
	@echo "  make tu-source        copy of rtl/ and tests/ with release 1.1's, 1.3's and the derivative's patches"
	@echo "  make tu-place         synthesis at two units and the layout through placement"
	@echo "  make tu-check-floorplan  the floorplan check on the derivative's placement (as in CI)"
	@echo "  make tu-layout        the layout to GDS, with the threshold swap, parasitics and clock measurements"
	@echo "  make tu-timing        flow timing before and after the swap, a session a mode and corner"
	@echo "  make tu-census        cells by class and flavour before and after the swap"
	@echo "  make tu-power         flow power before and after the swap at each corner, on the workload"
	@echo "  make tu-units         cells of each unit by flavour before and after the swap"
	@echo "  make tu-sram-paths    the flow's worst path out of each SRAM on the final layout at SS"
	@echo "  make signoff-two-units  the derivative's layout, its sign-off run, the own checks, reset-edge check and unit testbenches"
	@echo "  make own-checks-two-units  the own checks on the derivative's layout, equivalence included"
	@echo "  make tu-function      sign-off's function checks through the derivative's configuration"
	@echo "  make tu-early         early sign-off of the derivative's placed layout (as in CI)"
	@echo "  make tu-reset-edge    release 1.3's reset-edge rule checked at two units"
	@echo "  make tu-unit-tests    the unit testbenches in the derivative's copy, the core's at two units"
	@echo "  make tu-power-sources regenerate signoff/power_sources_two_units.toml from the derivative's grid"
	@echo "  make tu-pin-table     regenerate pins/ruhr_ime_two_units_pin_table.csv"
	@echo "  make tu-pin-table-check  committed pin table of the derivative against its final layout"
	@echo "  make handoff-two-units  the derivative's hand-off views, each read back"
	@echo "  make picture-two-units  the derivative's picture (doc/images/layout_two_units.png)"
	@echo ""
	@echo "Release 1.6 (the power-up ready ECOs on releases 1.3 and 1.4, in build/power_up and build/power_up_1ghz):"
	@echo "  make pu-source        copy of rtl/ and tests/ with release 1.1's and 1.3's patches and the ready patch"
	@echo "  make pu-layout        synthesis and the ECO on release 1.3's layout, to GDS, parasitics, clock and timing reports"
	@echo "  make pu1g-layout      the same on release 1.4's layout at 1 GHz"
	@echo "  make pu-timing, pu1g-timing  flow timing of base and ECO with the new paths in full"
	@echo "  make pu-census, pu-power, pu1g-census, pu1g-power  cells by flavour and flow power of base and ECO"
	@echo "  make signoff-pu, signoff-pu1g  each ECO layout, its sign-off run and the own checks on it"
	@echo "  make own-checks-pu, own-checks-pu1g  the own checks, equivalence and the power-up reset check on the netlist included"
	@echo "  make pu-frozen, pu1g-frozen  regenerate the frozen tables from the change lists"
	@echo "  make pu-function      sign-off's function checks on release 1.6's copy"
	@echo "  make pu-reset-edge    release 1.3's reset-edge check on release 1.6's RTL (as in CI)"
	@echo "  make pu-unit-tests    every unit testbench in release 1.6's copy"
	@echo "  make power-up-reset   the reset check from random start states, all seeds (PU_RESET_RTL=, PU_RESET_UNITS=)"
	@echo "  make power-up-reset-ci  the same on a few seeds (as in CI)"
	@echo "  make power-up-reset-negative  the same on release 1.3's RTL, which must fail"
	@echo "  make power-up-reset-ports-negative  the same on release 1.1's RTL, which must fail on every ready"
	@echo "  make power-up-reset-netlist PU_RESET_LAYOUT=FILE.odb  the same on a final layout's netlist"
	@echo "  make mutant-proofs, mutant-proofs-negative  the surviving mutants proved equivalent, and copies that must differ"
	@echo "  make handoff-pu, handoff-pu1g  release 1.6's hand-off views, LEF and pin table checked against 1.0's"
	@echo "  make picture-pu, picture-pu1g  each ECO layout's picture with the added cells ringed"
	@echo "  make pu-rerouted      nets whose routing differs from the base, in each ECO's reports/rerouted_nets.txt"
	@echo "  make axil-port-proof, axil-port-proof-negative  release 1.6's AXI4-Lite port proved equal to release 1.3's after reset, and copies that must differ"
	@echo ""
	@echo "Release 1.7 (the spare-cell base at 900 MHz, laid out anew in build/spares):"
	@echo "  make sp-spares        synthesis of release 1.6's RTL and the layout through the spare stage"
	@echo "  make sp-place         the layout through placement"
	@echo "  make sp-layout        the layout to GDS, with the threshold swap, parasitics and clock measurements"
	@echo "  make sp-timing, sp-census, sp-power  flow timing, cells by flavour and flow power before and after the swap"
	@echo "  make signoff-spares   the layout, its sign-off run and the own checks, the spare check included"
	@echo "  make own-checks-spares  the own checks on release 1.7's layout"
	@echo "  make spare-check, spare-check-negative  the spare check on the final layout, and copies that must fail"
	@echo "  make spare-table, spare-table-check  the spare table of the final layout, and its read-back"
	@echo "  make sp-check-floorplan, sp-early  the floorplan check and early sign-off of the placed layout"
	@echo "  make handoff-spares   release 1.7's hand-off views with the spare table, LEF and pin table checked against 1.0's"
	@echo "  make picture-spares   the layout's picture with the spare groups ringed"
	@echo "  make sp-congestion    routing congestion around the spare groups (report and heat map)"
	@echo "  make sp-eco-trial     a metal-only change rehearsed on every spare group of a copy of the final layout"
	@echo ""
	@echo "Release 1.8 (STATUS bit 4 as a metal-only ECO on release 1.7's spares, in build/tag_status):"
	@echo "  make ts-source        release 1.8's RTL and tests, patched in build/tag_status_src"
	@echo "  make ts-map, ts-map-check  the spare map of eco/tag_status_patch.tsv, written or compared with the committed one"
	@echo "  make ts-eco           the ECO on release 1.7's final layout"
	@echo "  make ts-layout        the ECO to GDS, with parasitics and clock measurements"
	@echo "  make ts-timing, ts-census, ts-power  flow timing (the ECO's paths included), cells by flavour and flow power beside release 1.7's"
	@echo "  make signoff-ts       the layout, its sign-off run, the own checks and the checks of its RTL"
	@echo "  make own-checks-ts    the own checks on release 1.8's layout, spare check and changed-mask list included"
	@echo "  make ts-function, ts-reset-edge, ts-unit-tests  the testbench, reset-edge check and unit testbenches on release 1.8's RTL"
	@echo "  make ts-spare-check, ts-spare-check-negative  the spare check with the spare map, and copies that must fail"
	@echo "  make ts-masks, ts-masks-negative  the masks that differ from release 1.7's GDS, and a copy with a moved cell that must fail"
	@echo "  make ts-rerouted      nets whose routing differs from release 1.7's, in reports/rerouted_nets.txt"
	@echo "  make tag-status-port-proof, tag-status-port-proof-negative  release 1.8's AXI4-Lite port against release 1.6's, and copies that must differ"
	@echo "  make handoff-ts       release 1.8's hand-off views with the spare table and changed-mask list"
	@echo "  make picture-ts       release 1.8's picture with the used spares and the ECO's routes"
	@echo "  make signoff-jobs     the job count that make signoff takes from the measured peak memory"
	@echo ""
	@echo "Release 1.9 (beat 0 after the line's last block: 900 MHz on release 1.8's spares, 1 GHz and two units as ECOs):"
	@echo "  make hr-source, hr1g-source, hrtu-source  release 1.9's RTL and tests, patched for each base"
	@echo "  make hr-map, hr-map-check  the spare map of eco/host_read_patch.tsv on release 1.8's final layout"
	@echo "  make hr-layout        the metal-only ECO on release 1.8's layout, to GDS, parasitics and clock measurements"
	@echo "  make hr1g-layout, hrtu-layout  the functional ECOs on release 1.6 at 1 GHz and on release 1.5"
	@echo "  make hr-timing, hr1g-timing, hrtu-timing  flow timing of base and ECO, the ECO's paths included"
	@echo "  make hr-function, hr1g-function, hrtu-function  the testbench, coverage and mutants on each copy (hr- and hrtu-function in CI)"
	@echo "  make signoff-release-1.9, signoff-release-1.9-1ghz, signoff-release-1.9-two-units  each layout's sign-off with its checks"
	@echo "  make own-checks-hr, own-checks-hr1g, own-checks-hrtu  the own checks on each ECO layout"
	@echo "  make hr-spare-check, hr-masks, hr-rerouted  the spare check with both spare maps, the masks and nets changed against release 1.8"
	@echo "  make hr1g-frozen, hrtu-frozen  regenerate the functional ECOs' frozen tables from their change lists"
	@echo "  make handoff-hr, handoff-hr1g, handoff-hrtu  each hand-off, LEF and pin table checked against its base's"
	@echo "  make picture-hr       release 1.9's picture at 900 MHz with the used spares and the ECO's routes"

flow: place image check-floorplan

# Content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and not on new dates.
define stamp
	@mkdir -p $(@D) $(BUILD)/logs
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

# Run one layout stage with its log
define layout_stage
	@echo "Running $(1), log in $(BUILD)/logs/$(1).log"
	@$(TIME) -o $(BUILD)/logs/$(1).time $(call run_layout,$(1)) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/$(1).log; echo "$(1) failed"; exit 1; }
	@cat $(BUILD)/logs/$(1).time
endef

STAGE_COMMON := flow/settings.tcl flow/stage.tcl tools/flow.mk

# Synthesis
$(BUILD)/stamps/synth.sha: $(RTL_SOURCES) FORCE
	$(call stamp,$(RTL_SOURCES) tools/synth.tcl tools/flow.mk flow/settings.tcl constraints/func.sdc,ROUND_UNITS=$(ROUND_UNITS) $(tool_versions))

$(BUILD)/synth/ruhr_ime.v: $(BUILD)/stamps/synth.sha
	@echo "Running synthesis, log in $(BUILD)/logs/synth.log"
	@rm -rf $(BUILD)/synth/stages
	@$(TIME) -o $(BUILD)/logs/synth.time $(run_synth) > $(BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/logs/synth.log; echo "synthesis failed"; exit 1; }
	@cat $(BUILD)/logs/synth.time
	@grep -h "FLOW-040" $(BUILD)/logs/synth.log || true

synth: $(BUILD)/synth/ruhr_ime.v

# Floorplan
$(BUILD)/stamps/floorplan.sha: $(BUILD)/synth/ruhr_ime.v FORCE
	$(call stamp,$(BUILD)/synth/ruhr_ime.v flow/floorplan.tcl constraints/func.sdc $(STAGE_COMMON),$(tool_versions))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sha
	$(call layout_stage,floorplan)

floorplan: $(BUILD)/2_floorplan.odb

# Scan flop swap
$(BUILD)/stamps/scan_swap.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb flow/scan_swap.tcl $(STAGE_COMMON),$(tool_versions))

$(BUILD)/3_scan.odb: $(BUILD)/stamps/scan_swap.sha
	$(call layout_stage,scan_swap)

scan: $(BUILD)/3_scan.odb

# Pins
# The committed pin orders must match their generator.
pin-order:
	tclsh flow/pin_order.tcl

$(BUILD)/stamps/pins.sha: $(BUILD)/3_scan.odb FORCE
	@tclsh flow/pin_order.tcl $(BUILD)/pin_order > /dev/null
	@for edge in south north; do \
	  cmp -s $(BUILD)/pin_order/$${edge}_pin_order.txt pins/$${edge}_pin_order.txt \
	    || { echo "pins/$${edge}_pin_order.txt differs from its generator: run make pin-order"; exit 1; }; \
	done
	$(call stamp,$(BUILD)/3_scan.odb flow/pins.tcl pins/south_pin_order.txt pins/north_pin_order.txt $(STAGE_COMMON),$(tool_versions))

$(BUILD)/4_pins.odb: $(BUILD)/stamps/pins.sha
	$(call layout_stage,pins)

pins: $(BUILD)/4_pins.odb

# Power grid
$(BUILD)/stamps/pdn.sha: $(BUILD)/4_pins.odb FORCE
	$(call stamp,$(BUILD)/4_pins.odb flow/pdn.tcl tools/hooks/pdn.tcl $(STAGE_COMMON),$(tool_versions))

$(BUILD)/5_pdn.odb: $(BUILD)/stamps/pdn.sha
	$(call layout_stage,pdn)

pdn: $(BUILD)/5_pdn.odb

# Placement
$(BUILD)/stamps/place.sha: $(BUILD)/5_pdn.odb FORCE
	$(call stamp,$(BUILD)/5_pdn.odb flow/place.tcl flow/unit_regions.tcl flow/lane_paths.tcl flow/scan_stitch.tcl flow/report_cells.tcl tools/hooks/place.tcl constraints/func.sdc $(STAGE_COMMON),$(tool_versions))

$(BUILD)/6_place.odb: $(BUILD)/stamps/place.sha
	$(call layout_stage,place)

place: $(BUILD)/6_place.odb

# Picture of the placed design
$(BUILD)/6_place.png: $(BUILD)/6_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/6_place.def IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/image.tcl > $(BUILD)/logs/image.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/image.log; exit 1; }

image: $(BUILD)/6_place.png

# Floorplan and scan targets
check-floorplan: $(BUILD)/6_place.odb
	$(run_floorplan_check)

# Clock tree, routing and hand-off views
-include flow/backend.mk
-include flow/reports.mk
-include flow/eco.mk
-include flow/leakage.mk
-include flow/reset_edge.mk
-include flow/grade.mk
-include flow/two_units.mk
-include flow/power_up.mk
-include flow/spares.mk
-include flow/spare_check.mk
-include flow/spare_congestion.mk
-include flow/rerouted.mk
-include flow/tag_status.mk
-include flow/changed_masks.mk
-include flow/tag_status_picture.mk
-include flow/host_read.mk
-include tests/power_up.mk
-include tests/formal.mk

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.png $(BUILD)/power_sources.toml $(BUILD)/STATUS.txt

# Checks
# CI runs the sign-off checks in CI_CHECKS: the testbench, its coverage and
# the mutants, from RTL freeze on.
CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CONFIG := signoff/ruhr_ime.toml
SIGNOFF_THREADS ?= 4

.PHONY: ci model-test vector-check function early unit-tests power-sources power-sources-check

model-test:
	python3 -m pytest -q model/test_model.py

vector-check:
	python3 model/gen_vectors.py --check

function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_function -j $(SIGNOFF_THREADS)

early: $(BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.def --out build/signoff/ci_early -j $(SIGNOFF_THREADS)

unit-tests:
	@status=0; \
	for script in tests/unit/run_*.sh; do \
	  echo "Running $$script"; \
	  bash $$script || status=1; \
	done; \
	exit $$status

# Bump feed points
# The committed copy in signoff/ must match the grid just built.
power-sources: $(BUILD)/5_pdn.odb
	python3 scripts/power_sources.py $(BUILD)/5_pdn.def signoff/power_sources.toml

power-sources-check: $(BUILD)/5_pdn.odb
	@mkdir -p build/ci
	python3 scripts/power_sources.py $(BUILD)/5_pdn.def build/ci/power_sources.toml
	@cmp -s build/ci/power_sources.toml signoff/power_sources.toml \
	  || { echo "signoff/power_sources.toml differs from the grid's feed points: run make power-sources"; exit 1; }
	@echo "signoff/power_sources.toml matches the grid"

ci:
	@bash scripts/ci.sh

# Threshold share and utilization of the final layout
cells-report: $(FINAL)/ruhr_ime.def
	BUILD_DIR=$(BUILD) CELLS_DEF=$(FINAL)/ruhr_ime.def CELLS_REPORT=final_cells.rpt \
	  $(run_cells_report) > $(BUILD)/logs/final_cells.log 2>&1 \
	  || { tail -n 5 $(BUILD)/logs/final_cells.log; echo "cells-report failed"; exit 1; }
	@cat $(BUILD)/reports/final_cells.rpt

# Small picture of the final layout for the README
picture: $(FINAL)/ruhr_ime.def scripts/layout_picture.py
	@mkdir -p doc/images $(BUILD)/logs $(BUILD)/reports
	python3 scripts/layout_picture.py $(FINAL)/ruhr_ime.def doc/images/layout.png \
	  --report $(BUILD)/reports/picture_units.rpt > $(BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 5 $(BUILD)/logs/picture.log; exit 1; }
	@grep -E "^(Assigned|Other|Wrote)" $(BUILD)/logs/picture.log

# Hand-off views for chip integration
-include flow/handoff.mk

# Full sign-off of every release: the layouts from a clean checkout, the
# sign-off command on each configuration, and the project's own checks of
# what it does not measure
SIGNOFF_OUT := build/signoff/ruhr_ime
.PHONY: signoff signoff-current own-checks cells-report picture
own-checks: layout cells-report
	@status=0; \
	$(MAKE) --no-print-directory scan-sim DFT_LAYOUT=$(FINAL)/ruhr_ime.odb || status=1; \
	$(MAKE) --no-print-directory xprop DFT_LAYOUT=$(FINAL)/ruhr_ime.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

signoff: layout eco-layout leakage-layout edge-layout grade-layout tu-layout pu-layout pu1g-layout sp-layout ts-layout hr-layouts
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=target $(SIGNOFF_RELEASES)

# Sign-off of the current release alone, as make signoff runs it
signoff-current: hr-layouts
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) --output-sync=target $(SIGNOFF_CURRENT)

# Sign-off of each release as a job of its own
# The releases' layouts are built first. Their sign-off runs and own checks
# then go SIGNOFF_JOBS at a time, each with its own folders, the derivative's
# first since it is the largest. SIGNOFF_JOBS comes from one run's measured
# peak memory at SIGNOFF_RUN_THREADS threads and the memory available when
# the runs start (flow/signoff_jobs.mk), unless it is given.
# SIGNOFF_RUN_THREADS is each run's thread count, and SIGNOFF_RELEASE=--release
# holds every run to the release bars.
SIGNOFF_JOBS ?= $(signoff_jobs_measured)
SIGNOFF_RUN_THREADS ?= 8
SIGNOFF_RELEASE ?=
SIGNOFF_CURRENT := signoff-release-1.9-two-units signoff-release-1.9 signoff-release-1.9-1ghz
SIGNOFF_RELEASES := signoff-release-1.5 $(SIGNOFF_CURRENT) signoff-release-1.8 signoff-release-1.7 signoff-release-1.6 signoff-release-1.6-1ghz signoff-release-1.0 signoff-release-1.1 signoff-release-1.2 signoff-release-1.3 signoff-release-1.4
.PHONY: $(SIGNOFF_RELEASES)
include flow/signoff_jobs.mk

signoff-release-1.0:
	@status=0; \
	echo "Sign-off of release 1.0"; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks DFT_BUILD=build/dft/flow || status=1; \
	exit $$status

signoff-release-1.1:
	@status=0; \
	echo "Sign-off of release 1.1"; \
	$(MAKE) --no-print-directory signoff-eco DFT_BUILD=build/dft/eco || status=1; \
	$(MAKE) --no-print-directory reset-edge-eco || status=1; \
	exit $$status

signoff-release-1.2:
	@status=0; \
	echo "Sign-off of release 1.2"; \
	$(MAKE) --no-print-directory signoff-leakage DFT_BUILD=build/dft/leakage || status=1; \
	$(MAKE) --no-print-directory swap-stop-check || status=1; \
	exit $$status

signoff-release-1.3:
	@status=0; \
	echo "Sign-off of release 1.3"; \
	$(MAKE) --no-print-directory signoff-edge DFT_BUILD=build/dft/reset_edge || status=1; \
	$(MAKE) --no-print-directory reset-edge-negative || status=1; \
	exit $$status

signoff-release-1.4:
	@echo "Sign-off of release 1.4, the 1 GHz grade"
	@$(MAKE) --no-print-directory signoff-grade DFT_BUILD=build/dft/grade_1ghz

signoff-release-1.5:
	@echo "Sign-off of release 1.5, the two-unit derivative"
	@$(MAKE) --no-print-directory signoff-two-units DFT_BUILD=build/dft/two_units

# Release 1.6 at 900 MHz, with the checks of its RTL: the power-up reset
# check on every seed at one and two units, its negative runs on release
# 1.3's RTL and on release 1.1's, where every ready must fail, the reset-edge
# check and the unit testbenches
signoff-release-1.6:
	@status=0; \
	echo "Sign-off of release 1.6"; \
	$(MAKE) --no-print-directory signoff-pu DFT_BUILD=build/dft/power_up || status=1; \
	$(MAKE) --no-print-directory power-up-reset || status=1; \
	$(MAKE) --no-print-directory power-up-reset PU_RESET_UNITS=2 || status=1; \
	$(MAKE) --no-print-directory power-up-reset-negative || status=1; \
	$(MAKE) --no-print-directory power-up-reset-ports-negative || status=1; \
	$(MAKE) --no-print-directory pu-reset-edge || status=1; \
	$(MAKE) --no-print-directory pu-unit-tests || status=1; \
	exit $$status

signoff-release-1.6-1ghz:
	@echo "Sign-off of release 1.6 at 1 GHz"
	@$(MAKE) --no-print-directory signoff-pu1g DFT_BUILD=build/dft/power_up_1ghz

# Release 1.7, the spare-cell base: its sign-off run and own checks, the spare
# check and its negative copies, the spare table read back, and the early
# sign-off of its placed layout, which CI leaves out to keep within its time
signoff-release-1.7:
	@status=0; \
	echo "Sign-off of release 1.7"; \
	$(MAKE) --no-print-directory signoff-spares DFT_BUILD=build/dft/spares || status=1; \
	$(MAKE) --no-print-directory sp-early || status=1; \
	exit $$status

# Release 1.8, STATUS bit 4 on release 1.7's spares: its sign-off run, the
# own checks with the spare check, spare map, changed-mask list and rerouted
# nets, and the checks of its RTL
signoff-release-1.8:
	@echo "Sign-off of release 1.8"
	@$(MAKE) --no-print-directory signoff-ts DFT_BUILD=build/dft/tag_status


# Murphi models of the ordering rules, outside CI
.PHONY: model
model:
	bash model/murphi/run.sh
