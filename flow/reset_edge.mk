# Release 1.3: no handshake on an input at the edge at which its reset acts,
# as a functional ECO on the release 1.2 layout
# Included by the Makefile after flow/leakage.mk. Releases 1.0 to 1.2 stay
# as they are: release 1.1's patches and then release 1.3's apply to a copy
# of release 1.0's sources in $(EDGE_SRC).

EDGE_BUILD := build/reset_edge
EDGE_SRC := $(EDGE_BUILD)/src
EDGE_PATCHES := eco/reset_edge_rtl.patch eco/reset_edge_tests.patch

.PHONY: edge-source

# Patched copy of the sources
$(EDGE_BUILD)/stamps/source.sha: FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES) $(EDGE_PATCHES),)

$(EDGE_SRC)/applied.txt: $(EDGE_BUILD)/stamps/source.sha
	@rm -rf $(EDGE_SRC)
	@mkdir -p $(EDGE_SRC)/tools
	@cp -r rtl tests $(EDGE_SRC)/
	@cp tools/*.sh $(EDGE_SRC)/tools/
	@for patch in $(ECO_PATCHES) $(EDGE_PATCHES); do \
	  echo "Applying $$patch to $(EDGE_SRC)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(EDGE_SRC) < $$patch > /dev/null \
	    || { echo "$$patch does not apply on top of the patches before it"; exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) $(EDGE_PATCHES) > $@

edge-source: $(EDGE_SRC)/applied.txt

include tools/reset_edge.mk

EDGE_RTL_SOURCES := $(patsubst rtl/%,$(EDGE_SRC)/rtl/%,$(RTL_SOURCES))
EDGE_FINAL := $(EDGE_BUILD)/final

.PHONY: edge-synth edge-target edge-layout edge-clock-report edge-timing

# Run one release 1.3 stage with its log
define edge_stage
	@echo "Running $(1) for release 1.3, log in $(EDGE_BUILD)/logs/$(1).log"
	@$(TIME) -o $(EDGE_BUILD)/logs/$(1).time $(call run_edge_stage,$(1)) > $(EDGE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(EDGE_BUILD)/logs/$(1).log; echo "$(1) failed"; exit 1; }
	@cat $(EDGE_BUILD)/logs/$(1).time
endef

define edge_stamp
	@mkdir -p $(@D) $(EDGE_BUILD)/logs
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "Inputs of release 1.3's $(basename $(@F)) changed"; fi
endef

# Synthesis of the patched RTL
$(EDGE_BUILD)/stamps/synth.sha: $(EDGE_SRC)/applied.txt FORCE
	$(call edge_stamp,$(EDGE_RTL_SOURCES) tools/synth.tcl tools/reset_edge.mk flow/settings.tcl constraints/func.sdc,ROUND_UNITS=$(ROUND_UNITS) $(tool_versions))

$(EDGE_BUILD)/synth/ruhr_ime.v: $(EDGE_BUILD)/stamps/synth.sha
	@echo "Running synthesis of release 1.3's RTL, log in $(EDGE_BUILD)/logs/synth.log"
	@rm -rf $(EDGE_BUILD)/synth/stages
	@$(TIME) -o $(EDGE_BUILD)/logs/synth.time $(run_edge_synth) > $(EDGE_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(EDGE_BUILD)/logs/synth.log; echo "release 1.3 synthesis failed"; exit 1; }
	@cat $(EDGE_BUILD)/logs/synth.time

edge-synth: $(EDGE_BUILD)/synth/ruhr_ime.v

# Patched netlist with release 1.1's scan flops and chains
# Release 1.2 kept release 1.1's chains, so they are the ones in its layout.
$(EDGE_BUILD)/stamps/eco_netlist.sha: $(EDGE_BUILD)/synth/ruhr_ime.v FORCE
	$(call edge_stamp,$(EDGE_BUILD)/synth/ruhr_ime.v flow/eco_netlist.tcl $(STAGE_COMMON) tools/reset_edge.mk,$(tool_versions))

$(EDGE_BUILD)/2_floorplan.odb: $(EDGE_BUILD)/stamps/eco_netlist.sha
	$(call edge_stage,eco_netlist)

$(EDGE_BUILD)/stamps/scan_swap.sha: $(EDGE_BUILD)/2_floorplan.odb FORCE
	$(call edge_stamp,$(EDGE_BUILD)/2_floorplan.odb flow/scan_swap.tcl $(STAGE_COMMON) tools/reset_edge.mk,$(tool_versions))

$(EDGE_BUILD)/3_scan.odb: $(EDGE_BUILD)/stamps/scan_swap.sha
	$(call edge_stage,scan_swap)

$(EDGE_BUILD)/stamps/eco_stitch.sha: $(EDGE_BUILD)/3_scan.odb $(ECO_FINAL)/ruhr_ime.def FORCE
	$(call edge_stamp,$(EDGE_BUILD)/3_scan.odb $(ECO_BUILD)/scan_chains.txt flow/eco_stitch.tcl $(STAGE_COMMON) tools/reset_edge.mk,$(tool_versions))

$(EDGE_BUILD)/4_target.odb: $(EDGE_BUILD)/stamps/eco_stitch.sha
	$(call edge_stage,eco_stitch)

edge-target: $(EDGE_BUILD)/4_target.odb

# ECO on release 1.2's finished layout
# It times on OpenROAD's parasitics of release 1.2, read before the SDC, and
# gives the new gates the RVT flavour.
$(EDGE_BUILD)/stamps/eco_layout.sha: $(EDGE_BUILD)/4_target.odb $(LEAK_FINAL)/ruhr_ime.spef FORCE
	$(call edge_stamp,$(EDGE_BUILD)/4_target.odb $(LEAK_FINAL)/ruhr_ime.def $(LEAK_FINAL)/ruhr_ime.spef flow/eco_layout.tcl tools/hooks/eco_layout.tcl $(BACKEND_COMMON) tools/reset_edge.mk,$(tool_versions))

$(EDGE_FINAL)/ruhr_ime.def: $(EDGE_BUILD)/stamps/eco_layout.sha
	$(call edge_stage,eco_layout)
	@grep -h -E "^(ECO changes|ECO netlist)" $(EDGE_BUILD)/logs/eco_layout.log

# Parasitics of the ECO layout from OpenROAD
# They replace the layout tool's, which the ECO stage writes in the same
# place, so they are redone whenever the stage is.
$(EDGE_BUILD)/stamps/final_extract.sha: $(EDGE_FINAL)/ruhr_ime.def FORCE
	$(call edge_stamp,$(EDGE_FINAL)/ruhr_ime.def $(EDGE_BUILD)/stamps/eco_layout.sha flow/extract.tcl flow/settings.tcl,$(extract_version))

$(EDGE_BUILD)/extract/ruhr_ime.spef: $(EDGE_BUILD)/stamps/final_extract.sha
	@mkdir -p $(@D)
	@echo "Extracting $(EDGE_FINAL)/ruhr_ime.def with OpenROAD, log in $(EDGE_BUILD)/logs/final_extract.log"
	@$(TIME) -o $(EDGE_BUILD)/logs/final_extract.time env EXTRACT_DEF=$(EDGE_FINAL)/ruhr_ime.def EXTRACT_SPEF=$@ \
	  openroad -no_splash -exit flow/extract.tcl > $(EDGE_BUILD)/logs/final_extract.log 2>&1 \
	  || { tail -n 20 $(EDGE_BUILD)/logs/final_extract.log; echo "extraction failed"; exit 1; }
	@cp $@ $(EDGE_FINAL)/ruhr_ime.spef
	@cat $(EDGE_BUILD)/logs/final_extract.time

# GDS
$(EDGE_BUILD)/stamps/gds.sha: $(EDGE_FINAL)/ruhr_ime.def FORCE
	$(call edge_stamp,$(EDGE_FINAL)/ruhr_ime.def $(EDGE_FINAL)/layout_views.json scripts/merge_gds.py,$(shell python3 -c 'import klayout; print(klayout.__version__)'))

$(EDGE_FINAL)/ruhr_ime.gds: $(EDGE_BUILD)/stamps/gds.sha
	@echo "Streaming release 1.3's GDS, log in $(EDGE_BUILD)/logs/gds.log"
	@$(TIME) -o $(EDGE_BUILD)/logs/gds.time python3 scripts/merge_gds.py $(EDGE_FINAL)/layout_views.json $@ > $(EDGE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(EDGE_BUILD)/logs/gds.log; echo "release 1.3 gds failed"; exit 1; }
	@cat $(EDGE_BUILD)/logs/gds.time

# Clock trees of the ECO layout at each mode and corner
edge-clock-report: $(EDGE_BUILD)/extract/ruhr_ime.spef
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "Measuring release 1.3's clock trees in $$mode at $$corner, log in $(EDGE_BUILD)/logs/clock_$${mode}_$$corner.log"; \
	  $(call run_edge_clock_report,$$mode,$$corner) > $(EDGE_BUILD)/logs/clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h -E "^(FAIL|clock_report)" $(EDGE_BUILD)/logs/clock_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "edge-clock-report failed"; exit 1; fi

# Flow timing of releases 1.2 and 1.3
# One session for each layout, mode and corner, on OpenROAD's parasitics read
# before the SDC, with the new synchronizer paths of release 1.3 in full and
# the worst path through each cell that the ECO added, from its change list.
# Release 1.3 must meet setup and hold in each.
EDGE_PATHS := $(EDGE_BUILD)/reports/timing_paths.txt
edge-timing: $(EDGE_BUILD)/extract/ruhr_ime.spef flow/reset_edge_paths.txt
	@mkdir -p $(EDGE_BUILD)/reports
	@{ cat flow/reset_edge_paths.txt; echo "# Each cell that the ECO added, from $(EDGE_BUILD)/reports/eco_changes.tsv"; \
	  awk -F '\t' '$$1 == "added" { print "max through " $$2; print "min through " $$2 }' $(EDGE_BUILD)/reports/eco_changes.tsv; } > $(EDGE_PATHS)
	@grep -q "^max through" $(EDGE_PATHS) || { echo "edge-timing: no added cell in the change list"; exit 1; }
	@failed=0; for layout in base final; do for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  folder=$(LEAK_FINAL); paths=; [ $$layout = final ] && { folder=$(EDGE_FINAL); paths=TIMING_PATHS=$(EDGE_PATHS); }; \
	  report=$(EDGE_BUILD)/reports/timing_$${layout}_$${mode}_$$corner.rpt; \
	  $(call run_edge_timing,$$mode,$$corner,$$folder,$$paths) > $$report 2>&1 || { tail -n 20 $$report; exit 1; }; \
	  line=$$(grep -h "^layout_timing $$mode $$corner" $$report) || { echo "edge-timing: no figures in $$report"; exit 1; }; \
	  echo "$$layout $$line"; \
	  if [ $$layout = final ] && echo "$$line" | grep -q -- "_ps -"; then failed=1; fi; \
	done; done; done; \
	if [ $$failed -ne 0 ]; then echo "edge-timing: release 1.3 misses setup or hold"; exit 1; fi

edge-layout: $(EDGE_FINAL)/ruhr_ime.gds $(EDGE_BUILD)/extract/ruhr_ime.spef edge-clock-report edge-timing

# Workload activity at the slice's ports, on release 1.3's RTL
$(EDGE_BUILD)/stamps/workload.sha: $(EDGE_SRC)/applied.txt $(SIM_DIR)/fakeram_256x128.v FORCE
	$(call edge_stamp,$(EDGE_SRC)/tests/bench.f $(WORKLOAD_WRAPPER) $(SIM_DIR)/fakeram_256x128.v tools/reset_edge.mk $(addprefix $(EDGE_SRC)/,$(shell cat $(EDGE_SRC)/tests/bench.f 2>/dev/null)),$(tool_versions))

$(EDGE_BUILD)/power/workload_ports.vcd: $(EDGE_BUILD)/stamps/workload.sha
	@mkdir -p $(@D)
	@{ echo $(SIM_DIR)/fakeram_256x128.v; echo $(kit_cell_models); \
	  sed 's|^|$(EDGE_SRC)/|' $(EDGE_SRC)/tests/bench.f; echo $(WORKLOAD_WRAPPER); } > $(EDGE_BUILD)/power/workload.f
	@echo "Running the workload on release 1.3 with the ports dumped, log in $(EDGE_BUILD)/power/workload.log"
	@$(call run_edge_workload_sim,$(EDGE_BUILD)/power/workload.f,$@) > $(EDGE_BUILD)/power/workload.log 2>&1 \
	  || { tail -n 20 $(EDGE_BUILD)/power/workload.log; echo "workload run failed"; exit 1; }
	@grep -q '^BENCH PASS$$' $(EDGE_BUILD)/power/workload.log || { echo "the workload run did not pass"; exit 1; }

# Flow power of releases 1.2 and 1.3
# One session for each layout and corner, on OpenROAD's parasitics and the
# workload's port activity on each release's own RTL.
.PHONY: edge-power
edge-power: $(EDGE_BUILD)/power/workload_ports.vcd $(LEAK_BUILD)/power/workload_ports.vcd $(EDGE_BUILD)/extract/ruhr_ime.spef
	@for layout in base final; do for corner in $(VIEW_CORNERS); do \
	  folder=$(LEAK_FINAL); vcd=$(LEAK_BUILD)/power/workload_ports.vcd; \
	  [ $$layout = final ] && { folder=$(EDGE_FINAL); vcd=$(EDGE_BUILD)/power/workload_ports.vcd; }; \
	  report=$(EDGE_BUILD)/power/power_$${layout}_$$corner.rpt; \
	  $(call run_edge_flow_power,$$folder,$$folder/ruhr_ime.spef,$$corner,$$vcd) > $$report 2>&1 \
	    || { tail -n 20 $$report; exit 1; }; \
	  grep -h "^flow_power $$corner total" $$report | sed "s/^/$$layout /" || { echo "no total in $$report"; exit 1; }; \
	done; done

# LEF and one Liberty view for each corner of release 1.3
# Each Liberty view carries the layout's leakage at its corner.
$(EDGE_BUILD)/stamps/views.sha: $(EDGE_BUILD)/extract/ruhr_ime.spef $(EDGE_BUILD)/power/workload_ports.vcd FORCE
	$(call edge_stamp,$(EDGE_FINAL)/ruhr_ime.def $(EDGE_FINAL)/ruhr_ime.spef $(EDGE_BUILD)/power/workload_ports.vcd flow/views.tcl tools/reset_edge.mk $(BACKEND_COMMON),$(VIEW_CORNERS) $(tool_versions))

$(EDGE_BUILD)/views/ruhr_ime.lef: $(EDGE_BUILD)/stamps/views.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "Writing release 1.3's $$corner views, log in $(EDGE_BUILD)/logs/views_$$corner.log"; \
	  $(TIME) -o $(EDGE_BUILD)/logs/views_$$corner.time $(call run_edge_view,$$corner) > $(EDGE_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(EDGE_BUILD)/logs/views_$$corner.log; echo "views $$corner failed"; exit 1; }; \
	  cat $(EDGE_BUILD)/logs/views_$$corner.time; \
	  grep -h "^Leakage" $(EDGE_BUILD)/logs/views_$$corner.log; \
	done

# Hand-off of release 1.3
# The ECO keeps the pins and the outline, so its LEF and pin table must
# equal release 1.0's.
.PHONY: handoff-edge
handoff-edge: HANDOFF_LOGS := $(EDGE_BUILD)/logs
handoff-edge: $(EDGE_FINAL)/ruhr_ime.gds $(EDGE_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef
	@$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(EDGE_FINAL)/ruhr_ime.def
	@cmp $(EDGE_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef \
	  && echo "Release 1.3's LEF equals release 1.0's ($(VIEWS)/ruhr_ime.lef)" \
	  || { diff $(VIEWS)/ruhr_ime.lef $(EDGE_BUILD)/views/ruhr_ime.lef | head -n 20; echo "Release 1.3's LEF differs from release 1.0's"; exit 1; }
	$(call assemble_handoff,$(EDGE_BUILD),$(EDGE_BUILD)/handoff)


# Equivalence of release 1.3's layout netlist with its patched RTL
.PHONY: equivalence-edge own-checks-edge signoff-edge
equivalence-edge: $(EDGE_FINAL)/ruhr_ime.def
	@$(MAKE) --no-print-directory equivalence EQ_RELEASE=reset_edge EQ_LAYOUT=$(EDGE_FINAL)/ruhr_ime.odb \
	  EQ_RTL="$(EDGE_RTL_SOURCES)" EQ_STAGES=$(EDGE_BUILD)/synth/stages EQ_SYNTH_STAMP=$(EDGE_BUILD)/stamps/synth.sha

# The project's own checks on release 1.3's layout
# As on releases 1.1 and 1.2: scan shift through the chains, the four-state
# check on the patched RTL and the ECO's netlists, and the floorplan,
# threshold, pin and equivalence checks on the final layout.
own-checks-edge: edge-layout
	@status=0; \
	$(MAKE) --no-print-directory scan-sim DFT_LAYOUT=$(EDGE_FINAL)/ruhr_ime.odb SCAN_CHAINS=$(EDGE_BUILD)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xprop DFT_LAYOUT=$(EDGE_FINAL)/ruhr_ime.odb XPROP_RTL=$(EDGE_SRC)/rtl \
	  XPROP_SYNTH_NETLIST=$(EDGE_BUILD)/synth/ruhr_ime.v || status=1; \
	echo "check-floorplan: release 1.3 layout $(EDGE_FINAL)/ruhr_ime.def"; \
	env PLACED_DEF=$(EDGE_FINAL)/ruhr_ime.def $(run_floorplan_check) > $(EDGE_BUILD)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -h -E "^(pass|FAIL|check_floorplan)" $(EDGE_BUILD)/logs/check_floorplan.log || status=1; \
	mkdir -p $(EDGE_BUILD)/reports; \
	BUILD_DIR=$(EDGE_BUILD) CELLS_DEF=$(EDGE_FINAL)/ruhr_ime.def CELLS_REPORT=final_cells.rpt \
	  $(run_cells_report) > $(EDGE_BUILD)/logs/final_cells.log 2>&1 || status=1; \
	cat $(EDGE_BUILD)/reports/final_cells.rpt || status=1; \
	$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(EDGE_FINAL)/ruhr_ime.def || status=1; \
	$(MAKE) --no-print-directory equivalence-edge || status=1; \
	$(MAKE) --no-print-directory reset-edge || status=1; \
	exit $$status

# Sign-off of release 1.3: the ECO layout, the sign-off command on its
# configuration, and the own checks
EDGE_SIGNOFF_CONFIG := signoff/ruhr_ime_reset_edge.toml
EDGE_SIGNOFF_OUT := build/signoff/ruhr_ime_reset_edge
signoff-edge: edge-layout edge-frozen-check
	@status=0; \
	signoff run $(EDGE_SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_RELEASE) --out $(EDGE_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks-edge || status=1; \
	exit $$status

# The committed frozen table must match the ECO's change list
.PHONY: edge-frozen edge-frozen-check
EDGE_FROZEN := signoff/ruhr_ime_reset_edge_frozen.toml
edge-frozen: $(EDGE_FINAL)/ruhr_ime.def
	python3 scripts/eco_frozen.py $(EDGE_BUILD)/reports/eco_changes.tsv $(LEAK_FINAL)/ruhr_ime.def $(EDGE_FROZEN)

edge-frozen-check: $(EDGE_FINAL)/ruhr_ime.def
	@python3 scripts/eco_frozen.py $(EDGE_BUILD)/reports/eco_changes.tsv $(LEAK_FINAL)/ruhr_ime.def $(EDGE_BUILD)/frozen.toml
	@cmp -s $(EDGE_BUILD)/frozen.toml $(EDGE_FROZEN) \
	  || { diff $(EDGE_FROZEN) $(EDGE_BUILD)/frozen.toml | head -n 20; \
	       echo "$(EDGE_FROZEN) differs from the ECO's change list: run make edge-frozen"; exit 1; }
	@echo "$(EDGE_FROZEN) matches the ECO's change list"

# Function checks of release 1.3 in CI: the patched testbench, its coverage
# and the mutants on the patched RTL
.PHONY: edge-function edge-unit-tests
edge-function: $(EDGE_SRC)/applied.txt
	signoff run $(EDGE_SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_edge_function -j $(SIGNOFF_THREADS)

# Unit testbenches that release 1.3's patches change, run in its copy
# A unit runs if its script or testbench differs from release 1.1's.
edge-unit-tests: $(EDGE_SRC)/applied.txt $(ECO_SRC)/applied.txt
	@status=0; ran=0; \
	for script in $(EDGE_SRC)/tests/unit/run_*.sh; do \
	  name=$$(basename $$script .sh); name=$${name#run_}; \
	  bench=tests/unit/ime_$${name}_tb.sv; \
	  if cmp -s $$script $(ECO_SRC)/tests/unit/run_$$name.sh && cmp -s $(EDGE_SRC)/$$bench $(ECO_SRC)/$$bench; then continue; fi; \
	  echo "Running $$script"; ran=$$((ran + 1)); \
	  bash $$script || status=1; \
	done; \
	if [ $$ran -eq 0 ]; then echo "edge-unit-tests: no unit testbench of release 1.3 differs from release 1.1's"; exit 1; fi; \
	exit $$status

# Small pictures of the release 1.3 layout for the README
.PHONY: picture-edge
picture-edge: $(EDGE_FINAL)/ruhr_ime.def scripts/layout_picture.py
	@mkdir -p doc/images $(EDGE_BUILD)/reports
	python3 scripts/layout_picture.py $(EDGE_FINAL)/ruhr_ime.def doc/images/layout.png \
	  --report $(EDGE_BUILD)/reports/picture_units.rpt > $(EDGE_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 5 $(EDGE_BUILD)/logs/picture.log; exit 1; }
	@grep -E "^(Assigned|Other|Wrote)" $(EDGE_BUILD)/logs/picture.log

# The reset-edge rule of release 1.3
# A directed simulation outside the locked testbench: each reset alone and
# both together, both reset phases, offers around the acting edge on each
# bus and AXI4-Lite channel. A handshake on an input at or after the acting
# edge fails it.
.PHONY: reset-edge reset-edge-negative
reset-edge: $(EDGE_SRC)/applied.txt
	@RESET_EDGE_WORK_DIR=$(CURDIR)/$(EDGE_BUILD)/reset_edge_check bash tests/directed/run_reset_edge.sh --rtl $(EDGE_SRC)/rtl \
	  --rule check --reset all --version 0x0001_0003

# The same check on release 1.1's function must fail
# It passes only if the check runs to its closing line and fails cases, on
# the acceptances at the acting edge that releases 1.0 to 1.2 make.
reset-edge-negative: $(ECO_SRC)/applied.txt
	@status=0; RESET_EDGE_WORK_DIR=$(CURDIR)/$(EDGE_BUILD)/reset_edge_negative bash tests/directed/run_reset_edge.sh --rtl $(ECO_SRC)/rtl \
	  --rule check --reset all --version 0x0001_0001 > $(EDGE_BUILD)/reset_edge_negative.log 2>&1 || status=$$?; \
	closing=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(EDGE_BUILD)/reset_edge_negative.log | tail -n 1); \
	grep -c -E '^summary failure' $(EDGE_BUILD)/reset_edge_negative.log | sed 's/^/failing cases listed: /' || true; \
	if [ $$status -ne 0 ] && [[ "$$closing" =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$$ ]]; then \
	  echo "reset-edge-negative: the check fails release 1.1 as it must ($$closing)"; \
	else \
	  echo "reset-edge-negative: FAIL, the check did not fail release 1.1 (exit $$status, '$${closing:-no closing line}')"; exit 1; \
	fi

# The swap stage's stop on a moved cell
# Release 1.2's swap stage runs once more in a folder of its own, with its
# hook and a fault that moves one cell after the released cells are noted.
# It passes only if the stage stops on the moved cell.
.PHONY: swap-stop-check
swap-stop-check: $(LEAK_BUILD)/base/ruhr_ime.spef
	@rm -rf $(EDGE_BUILD)/swap_negative
	@mkdir -p $(EDGE_BUILD)/swap_negative/hooks $(EDGE_BUILD)/swap_negative/logs
	@cat tools/hooks/vt_swap.tcl tests/flow/vt_swap_move_one.tcl > $(EDGE_BUILD)/swap_negative/hooks/vt_swap.tcl
	@echo "Running the swap stage with one cell moved, log in $(EDGE_BUILD)/swap_negative/vt_swap.log"
	@status=0; $(call run_swap_negative,$(EDGE_BUILD)/swap_negative/hooks) > $(EDGE_BUILD)/swap_negative/vt_swap.log 2>&1 || status=$$?; \
	grep -h -E "^(Moved|Swap changes)|the swap added" $(EDGE_BUILD)/swap_negative/vt_swap.log; \
	if [ $$status -ne 0 ] && grep -q "the swap added, removed or moved cells" $(EDGE_BUILD)/swap_negative/vt_swap.log \
	  && grep -q "^moved" $(EDGE_BUILD)/swap_negative/reports/vt_changes.tsv; then \
	  echo "swap-stop-check: the swap stage stopped on the moved cell"; \
	else \
	  echo "swap-stop-check: FAIL, the swap stage did not stop on the moved cell (exit $$status)"; exit 1; \
	fi

# Cells by class and flavour of releases 1.2 and 1.3, for the run record
.PHONY: edge-census
edge-census: $(EDGE_BUILD)/extract/ruhr_ime.spef scripts/leakage_census.py
	@mkdir -p $(EDGE_BUILD)/reports
	@for layout in base final; do \
	  folder=$(LEAK_FINAL); [ $$layout = final ] && folder=$(EDGE_FINAL); \
	  echo "Taking the census of $$folder, log in $(EDGE_BUILD)/logs/census_$$layout.log"; \
	  $(call run_edge_census,$$folder/ruhr_ime.odb,$$folder/ruhr_ime.spef,$(EDGE_BUILD)/reports/census_$$layout.tsv) \
	    > $(EDGE_BUILD)/logs/census_$$layout.log 2>&1 || { tail -n 20 $(EDGE_BUILD)/logs/census_$$layout.log; exit 1; }; \
	  python3 scripts/leakage_census.py $(EDGE_BUILD)/reports/census_$$layout.tsv $(EDGE_BUILD)/reports/census_$$layout.rpt || exit 1; \
	done
