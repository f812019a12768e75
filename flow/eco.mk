# Release 1.1: counter clear as an ECO on the release 1.0 layout
# Included by the Makefile after the back end. Release 1.0's sources stay
# untouched: the patches in eco/ apply to a copy in $(ECO_BUILD)/src.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
# Release 1.1's patches; later releases' patches apply on top of them
# in their own copies.
ECO_PATCHES := eco/counter_clear_rtl.patch eco/counter_clear_tests.patch
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv rtl/*.vlt rtl/macros/*.sv tests/*.sv tests/*.f tests/unit/* tests/cases/* tests/scan/* tests/xprop/* tools/*.sh))

.PHONY: eco-source

# Patched copy of the sources
# The unit testbenches run from the copy, so it takes their simulator
# scripts from tools/ as well.
$(ECO_BUILD)/stamps/source.sha: FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES),)

$(ECO_SRC)/applied.txt: $(ECO_BUILD)/stamps/source.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tools
	@cp -r rtl tests $(ECO_SRC)/
	@cp tools/*.sh $(ECO_SRC)/tools/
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
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "Inputs of ECO $(basename $(@F)) changed"; fi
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

# Equivalence of the ECO layout's netlist with the patched RTL
.PHONY: equivalence-eco own-checks-eco signoff-eco
equivalence-eco: $(ECO_FINAL)/ruhr_ime.def
	@$(MAKE) --no-print-directory equivalence EQ_RELEASE=eco EQ_LAYOUT=$(ECO_FINAL)/ruhr_ime.odb \
	  EQ_RTL="$(ECO_RTL_SOURCES)" EQ_STAGES=$(ECO_BUILD)/synth/stages EQ_SYNTH_STAMP=$(ECO_BUILD)/stamps/synth.sha

# The project's own checks on the ECO layout
# Scan shift runs through the ECO's chains, the four-state check on the
# patched RTL and the ECO's netlists, and the floorplan, threshold, pin and
# equivalence checks on the ECO's final layout.
own-checks-eco: eco-layout
	@status=0; \
	$(MAKE) --no-print-directory scan-sim DFT_LAYOUT=$(ECO_FINAL)/ruhr_ime.odb SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xprop DFT_LAYOUT=$(ECO_FINAL)/ruhr_ime.odb XPROP_RTL=$(ECO_SRC)/rtl \
	  XPROP_SYNTH_NETLIST=$(ECO_BUILD)/synth/ruhr_ime.v || status=1; \
	echo "check-floorplan: ECO layout $(ECO_FINAL)/ruhr_ime.def"; \
	env PLACED_DEF=$(ECO_FINAL)/ruhr_ime.def $(run_floorplan_check) > $(ECO_BUILD)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -h -E "^(pass|FAIL|check_floorplan)" $(ECO_BUILD)/logs/check_floorplan.log || status=1; \
	mkdir -p $(ECO_BUILD)/reports; \
	BUILD_DIR=$(ECO_BUILD) CELLS_DEF=$(ECO_FINAL)/ruhr_ime.def CELLS_REPORT=final_cells.rpt \
	  $(run_cells_report) > $(ECO_BUILD)/logs/final_cells.log 2>&1 || status=1; \
	cat $(ECO_BUILD)/reports/final_cells.rpt || status=1; \
	$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(ECO_FINAL)/ruhr_ime.def || status=1; \
	$(MAKE) --no-print-directory equivalence-eco || status=1; \
	exit $$status

# Sign-off of release 1.1: the ECO layout, the sign-off command on its
# configuration, and the own checks
ECO_SIGNOFF_CONFIG := signoff/ruhr_ime_eco.toml
ECO_SIGNOFF_OUT := build/signoff/ruhr_ime_eco
signoff-eco: eco-layout eco-frozen-check
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_RELEASE) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

# The committed frozen table must match the ECO's change list
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_FINAL)/ruhr_ime.def
	python3 scripts/eco_frozen.py $(ECO_BUILD)/reports/eco_changes.tsv $(FINAL)/ruhr_ime.def signoff/ruhr_ime_eco_frozen.toml

eco-frozen-check: $(ECO_FINAL)/ruhr_ime.def
	@python3 scripts/eco_frozen.py $(ECO_BUILD)/reports/eco_changes.tsv $(FINAL)/ruhr_ime.def $(ECO_BUILD)/frozen.toml
	@cmp -s $(ECO_BUILD)/frozen.toml signoff/ruhr_ime_eco_frozen.toml \
	  || { diff signoff/ruhr_ime_eco_frozen.toml $(ECO_BUILD)/frozen.toml | head -n 20; \
	       echo "signoff/ruhr_ime_eco_frozen.toml differs from the ECO's change list: run make eco-frozen"; exit 1; }
	@echo "signoff/ruhr_ime_eco_frozen.toml matches the ECO's change list"

# Function checks of release 1.1 in CI: the patched testbench, its coverage
# and the mutants on the patched RTL
.PHONY: eco-function eco-unit-tests
eco-function: $(ECO_SRC)/applied.txt
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_eco_function -j $(SIGNOFF_THREADS)

# Unit testbenches that the patches add or change, run in the patched copy
# A unit runs if its script or its testbench (run_NAME.sh, ime_NAME_tb.sv)
# is new or differs from release 1.0's.
eco-unit-tests: $(ECO_SRC)/applied.txt
	@status=0; ran=0; \
	for script in $(ECO_SRC)/tests/unit/run_*.sh; do \
	  name=$$(basename $$script .sh); name=$${name#run_}; \
	  bench=tests/unit/ime_$${name}_tb.sv; \
	  if cmp -s $$script tests/unit/run_$$name.sh && cmp -s $(ECO_SRC)/$$bench $$bench; then continue; fi; \
	  echo "Running $$script"; ran=$$((ran + 1)); \
	  bash $$script || status=1; \
	done; \
	if [ $$ran -eq 0 ]; then echo "eco-unit-tests: no unit testbench of release 1.1 differs from release 1.0's"; exit 1; fi; \
	exit $$status

# Transfers offered at the edge where a synchronized reset first acts
# A directed simulation of release 1.1's RTL outside the locked testbench,
# which records the stated behaviour of releases 1.0 to 1.2: each reset
# alone, each of the six buses and each AXI4-Lite channel.
.PHONY: reset-edge-eco
reset-edge-eco: $(ECO_SRC)/applied.txt
	@RESET_EDGE_WORK_DIR=$(CURDIR)/$(ECO_BUILD)/reset_edge bash tests/directed/run_reset_edge.sh --rtl $(ECO_SRC)/rtl \
	  --rule record --version 0x0001_0001

# Small picture of the release 1.1 layout for the README
.PHONY: picture-eco
picture-eco: $(ECO_FINAL)/ruhr_ime.def scripts/layout_picture.py
	@mkdir -p doc/images $(ECO_BUILD)/reports
	python3 scripts/layout_picture.py $(ECO_FINAL)/ruhr_ime.def doc/images/layout.png \
	  --report $(ECO_BUILD)/reports/picture_units.rpt > $(ECO_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 5 $(ECO_BUILD)/logs/picture.log; exit 1; }
	@grep -E "^(Assigned|Other|Wrote)" $(ECO_BUILD)/logs/picture.log
