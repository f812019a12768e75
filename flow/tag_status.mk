# Release 1.8: STATUS bit 4 (UNKNOWN_TAG_ERROR) and VERSION 0x0001_0004, as a
# metal-only ECO on release 1.7's spare cells
# Included by the Makefile after flow/spares.mk. Releases 1.0 to 1.7 read
# none of it. Release 1.9's metal-only ECO at 900 MHz runs these rules again
# on release 1.8's layout, with the TS_ variables that flow/host_read.mk
# gives on the command line of a make of its own.

# Release 1.8's sources: release 1.6's patches, then the status patches
TS_SRC_BUILD := build/tag_status_src
TS_SRC := $(TS_SRC_BUILD)/src
TS_PATCHES := eco/tag_status_rtl.patch eco/tag_status_tests.patch
TS_ALL_PATCHES := $(ECO_PATCHES) $(EDGE_PATCHES) $(PU_PATCHES) $(TS_PATCHES)
TS_RTL_SOURCES = $(patsubst rtl/%,$(TS_SRC)/rtl/%,$(RTL_SOURCES))

.PHONY: ts-source

$(TS_SRC_BUILD)/stamps/source.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(ECO_BASE_FILES) $(TS_ALL_PATCHES); } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "Inputs of $(TS_LABEL)'s sources changed"; fi

$(TS_SRC)/applied.txt: $(TS_SRC_BUILD)/stamps/source.sha
	@rm -rf $(TS_SRC)
	@mkdir -p $(TS_SRC)/tools
	@cp -r rtl tests $(TS_SRC)/
	@cp tools/*.sh $(TS_SRC)/tools/
	@for patch in $(TS_ALL_PATCHES); do \
	  echo "Applying $$patch to $(TS_SRC)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(TS_SRC) < $$patch > /dev/null \
	    || { echo "$$patch does not apply on top of the patches before it"; exit 1; }; \
	done
	@printf '%s\n' $(TS_ALL_PATCHES) > $@

ts-source: $(TS_SRC)/applied.txt

# Folders, base and settings
# Release 1.8 is an ECO on release 1.7's final layout and keeps its clock
# trees, scan chains and floorplan.
TS_BUILD := build/tag_status
TS_FINAL := $(TS_BUILD)/final
TS_NAME := ruhr_ime_tag_status
TS_LABEL := release 1.8
TS_PERIOD_PS := 1111
TS_BASE_FINAL := $(SPARE_FINAL)
TS_BASE_LABEL := release 1.7's final layout
TS_BASE_VCD := $(SPARE_VCD)
TS_PATCH := eco/tag_status_patch.tsv
TS_MAP := eco/tag_status_spare_map.tsv
TS_CONFIG := signoff/$(TS_NAME).toml
TS_SIGNOFF_OUT := build/signoff/$(TS_NAME)
TS_EQ_RELEASE := tag_status
TS_VCD := $(TS_BUILD)/power/workload_ports.vcd
TS_VERSION := 0x0001_0004
TS_PATHS := flow/tag_status_paths.txt
TS_NET_PREFIX := eco18_
# Prefix of the targets that the messages name
TS_TARGET := ts

# The ECO routes on M2 to M4 and reaches the cells' pins through M1; every
# layer above M4 is held (plan, Release 1.8)
TS_ECO_LAYERS := M2-M4
TS_FIRST_ECO_LAYER := M1

include tools/tag_status.mk

define ts_stamp
	@mkdir -p $(@D) $(TS_BUILD)/logs
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "Inputs of $(TS_LABEL)'s $(basename $(@F)) changed"; fi
endef

.PHONY: ts-synth ts-map ts-map-check ts-eco ts-clock-report ts-timing ts-layout ts-power ts-census ts-rerouted

# Synthesis of release 1.8's RTL, the reference of the equivalence checks
$(TS_BUILD)/stamps/synth.sha: $(TS_SRC)/applied.txt FORCE
	$(call ts_stamp,$(TS_RTL_SOURCES) tools/synth.tcl tools/tag_status.mk flow/settings.tcl constraints/func.sdc,ROUND_UNITS=$(ROUND_UNITS) $(ts_env) $(tool_versions))

$(TS_BUILD)/synth/ruhr_ime.v: $(TS_BUILD)/stamps/synth.sha
	@echo "Running synthesis of $(TS_LABEL)'s RTL, log in $(TS_BUILD)/logs/synth.log"
	@rm -rf $(TS_BUILD)/synth/stages
	@$(TIME) -o $(TS_BUILD)/logs/synth.time $(run_ts_synth) > $(TS_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $(TS_BUILD)/logs/synth.log; echo "synthesis of $(TS_LABEL) failed"; exit 1; }
	@cat $(TS_BUILD)/logs/synth.time

ts-synth: $(TS_BUILD)/synth/ruhr_ime.v

# Spare map
# ts-map writes the committed map from the patch and the base's final
# layout; ts-map-check writes it again and compares.
ts-map: $(TS_BASE_FINAL)/ruhr_ime.def
	@mkdir -p $(TS_BUILD)/logs
	@$(call run_ts_map,$(TS_MAP)) > $(TS_BUILD)/logs/map.log 2>&1 || { tail -n 20 $(TS_BUILD)/logs/map.log; echo "the spare map failed"; exit 1; }
	@grep -h -E "^(Patch|Gate|First|Final|Wrote)" $(TS_BUILD)/logs/map.log

ts-map-check: $(TS_BASE_FINAL)/ruhr_ime.def
	@mkdir -p $(TS_BUILD)/reports
	@$(call run_ts_map,$(TS_BUILD)/reports/spare_map.tsv) > $(TS_BUILD)/logs/map_check.log 2>&1 \
	  || { tail -n 20 $(TS_BUILD)/logs/map_check.log; echo "the spare map failed"; exit 1; }
	@cmp -s $(TS_BUILD)/reports/spare_map.tsv $(TS_MAP) \
	  || { diff $(TS_MAP) $(TS_BUILD)/reports/spare_map.tsv | head -n 20; echo "$(TS_MAP) differs from the map of the patch: run make $(TS_TARGET)-map"; exit 1; }
	@echo "$(TS_MAP) is the map of $(TS_PATCH) on $(TS_BASE_LABEL)"

# The ECO on the base's final layout
$(TS_BUILD)/stamps/eco.sha: $(TS_BASE_FINAL)/ruhr_ime.def FORCE
	$(call ts_stamp,$(TS_BASE_FINAL)/ruhr_ime.def $(TS_MAP) flow/spare_eco.tcl tools/hooks/spare_eco.tcl flow/spare_set.tcl flow/spare_set.txt $(BACKEND_COMMON) tools/tag_status.mk,$(TS_ECO_LAYERS) $(TS_NET_PREFIX) $(ts_env) $(tool_versions))

$(TS_FINAL)/ruhr_ime.def: $(TS_BUILD)/stamps/eco.sha
	@echo "Running the ECO of $(TS_LABEL), log in $(TS_BUILD)/logs/eco.log"
	@$(TIME) -o $(TS_BUILD)/logs/eco.time $(run_ts_eco) > $(TS_BUILD)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(TS_BUILD)/logs/eco.log; echo "the ECO of $(TS_LABEL) failed"; exit 1; }
	@cat $(TS_BUILD)/logs/eco.time
	@grep -h -E "^(Spares|ECO nets|ECO routes|Nets with wire)" $(TS_BUILD)/logs/eco.log

ts-eco: $(TS_FINAL)/ruhr_ime.def

# Parasitics from OpenROAD
$(TS_BUILD)/stamps/final_extract.sha: $(TS_FINAL)/ruhr_ime.def FORCE
	$(call ts_stamp,$(TS_FINAL)/ruhr_ime.def flow/extract.tcl flow/settings.tcl,$(extract_version))

$(TS_FINAL)/ruhr_ime.spef: $(TS_BUILD)/stamps/final_extract.sha
	@echo "Extracting $(TS_FINAL)/ruhr_ime.def with OpenROAD, log in $(TS_BUILD)/logs/final_extract.log"
	@$(TIME) -o $(TS_BUILD)/logs/final_extract.time env EXTRACT_DEF=$(TS_FINAL)/ruhr_ime.def EXTRACT_SPEF=$@ \
	  openroad -no_splash -exit flow/extract.tcl > $(TS_BUILD)/logs/final_extract.log 2>&1 \
	  || { tail -n 20 $(TS_BUILD)/logs/final_extract.log; echo "extraction failed"; exit 1; }
	@cat $(TS_BUILD)/logs/final_extract.time

# GDS
$(TS_BUILD)/stamps/gds.sha: $(TS_FINAL)/ruhr_ime.def FORCE
	$(call ts_stamp,$(TS_FINAL)/ruhr_ime.def $(TS_FINAL)/layout_views.json scripts/merge_gds.py,$(shell python3 -c 'import klayout; print(klayout.__version__)'))

$(TS_FINAL)/ruhr_ime.gds: $(TS_BUILD)/stamps/gds.sha
	@echo "Streaming $(TS_LABEL)'s GDS, log in $(TS_BUILD)/logs/gds.log"
	@$(TIME) -o $(TS_BUILD)/logs/gds.time python3 scripts/merge_gds.py $(TS_FINAL)/layout_views.json $@ > $(TS_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TS_BUILD)/logs/gds.log; echo "$(TS_LABEL) gds failed"; exit 1; }
	@cat $(TS_BUILD)/logs/gds.time

# Clock trees at each mode and corner, the base's with the ECO's loads
ts-clock-report: $(TS_FINAL)/ruhr_ime.spef
	@failed=0; for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "Measuring $(TS_LABEL)'s clock trees in $$mode at $$corner, log in $(TS_BUILD)/logs/clock_$${mode}_$$corner.log"; \
	  $(call run_ts_clock_report,$$mode,$$corner,$(TS_FINAL)) > $(TS_BUILD)/logs/clock_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -h -E "^(FAIL|clock_report)" $(TS_BUILD)/logs/clock_$${mode}_$$corner.log || failed=1; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "$(TS_TARGET)-clock-report failed"; exit 1; fi

# Flow timing of the base and the ECO layout
# One session for each layout, mode and corner, on OpenROAD's parasitics read
# before the SDC. The ECO layout's adds the ECO's paths ($(TS_PATHS)) and the
# worst path through each spare that it uses.
ts-timing: $(TS_FINAL)/ruhr_ime.spef $(TS_PATHS)
	@mkdir -p $(TS_BUILD)/reports
	@{ cat $(TS_PATHS); echo "# Each spare that the ECO uses, from $(TS_MAP)"; \
	  awk -F '\t' '$$1 == "gate" { print "max through " $$4; print "min through " $$4 }' $(TS_MAP); } > $(TS_BUILD)/reports/timing_paths.txt
	@failed=0; for layout in base final; do for mode in $(CLOCK_MODES); do for corner in $(VIEW_CORNERS); do \
	  folder=$(TS_BASE_FINAL); paths=; \
	  [ $$layout = final ] && { folder=$(TS_FINAL); paths=TIMING_PATHS=$(TS_BUILD)/reports/timing_paths.txt; }; \
	  report=$(TS_BUILD)/reports/timing_$${layout}_$${mode}_$$corner.rpt; \
	  $(call run_ts_timing,$$mode,$$corner,$$folder,$$folder/ruhr_ime.spef,$$paths) > $$report 2>&1 || { tail -n 20 $$report; exit 1; }; \
	  line=$$(grep -h "^layout_timing $$mode $$corner" $$report) || { echo "$(TS_TARGET)-timing: no figures in $$report"; exit 1; }; \
	  echo "$$layout $$line"; \
	  if [ $$layout = final ] && echo "$$line" | grep -q -- "_ps -"; then failed=1; fi; \
	done; done; done; \
	if [ $$failed -ne 0 ]; then echo "$(TS_TARGET)-timing: $(TS_LABEL) misses setup or hold"; exit 1; fi

ts-layout: $(TS_FINAL)/ruhr_ime.gds $(TS_FINAL)/ruhr_ime.spef ts-clock-report

# Nets that the ECO rerouted, against the base
ts-rerouted:
	@mkdir -p $(TS_BUILD)/reports
	@rm -f $(TS_BUILD)/reports/rerouted_nets.txt
	@python3 scripts/rerouted_nets.py $(TS_BASE_FINAL)/ruhr_ime.def $(TS_FINAL)/ruhr_ime.def -o $(TS_BUILD)/reports/rerouted_nets.txt

# Workload activity at the slice's ports, on the release's RTL at 900 MHz
$(TS_BUILD)/stamps/workload.sha: $(TS_SRC)/applied.txt $(SIM_DIR)/fakeram_256x128.v FORCE
	$(call ts_stamp,$(TS_SRC)/tests/bench.f $(WORKLOAD_WRAPPER) $(SIM_DIR)/fakeram_256x128.v tools/tag_status.mk $(addprefix $(TS_SRC)/,$(shell cat $(TS_SRC)/tests/bench.f 2>/dev/null)),$(tool_versions))

$(TS_VCD): $(TS_BUILD)/stamps/workload.sha
	@mkdir -p $(@D)
	@{ echo $(SIM_DIR)/fakeram_256x128.v; echo $(kit_cell_models); \
	  sed 's|^|$(TS_SRC)/|' $(TS_SRC)/tests/bench.f; echo $(WORKLOAD_WRAPPER); } > $(TS_BUILD)/power/workload.f
	@echo "Running the workload on $(TS_LABEL) with the ports dumped, log in $(TS_BUILD)/power/workload.log"
	@$(call run_ts_workload_sim,$(TS_BUILD)/power/workload.f,$@) > $(TS_BUILD)/power/workload.log 2>&1 \
	  || { tail -n 20 $(TS_BUILD)/power/workload.log; echo "workload run failed"; exit 1; }
	@grep -q '^BENCH PASS$$' $(TS_BUILD)/power/workload.log || { echo "the workload run did not pass"; exit 1; }

# Flow power of the base and the ECO layout at each corner, each on its own
# release's port activity
ts-power: $(TS_VCD) $(TS_BASE_VCD) $(TS_FINAL)/ruhr_ime.spef
	@for layout in base final; do for corner in $(VIEW_CORNERS); do \
	  folder=$(TS_BASE_FINAL); vcd=$(TS_BASE_VCD); \
	  [ $$layout = final ] && { folder=$(TS_FINAL); vcd=$(TS_VCD); }; \
	  report=$(TS_BUILD)/power/power_$${layout}_$$corner.rpt; \
	  $(call run_ts_flow_power,$$folder,$$folder/ruhr_ime.spef,$$corner,$$vcd) > $$report 2>&1 \
	    || { tail -n 20 $$report; exit 1; }; \
	  grep -h "^flow_power $$corner total" $$report | sed "s/^/$$layout /" || { echo "no total in $$report"; exit 1; }; \
	done; done

# Cells by class and flavour of the base and the ECO layout
ts-census: $(TS_FINAL)/ruhr_ime.spef scripts/leakage_census.py
	@mkdir -p $(TS_BUILD)/reports
	@for layout in base final; do \
	  folder=$(TS_BASE_FINAL); [ $$layout = final ] && folder=$(TS_FINAL); \
	  echo "Taking the census of $$folder, log in $(TS_BUILD)/logs/census_$$layout.log"; \
	  $(call run_ts_census,$$folder/ruhr_ime.odb,$$folder/ruhr_ime.spef,$(TS_BUILD)/reports/census_$$layout.tsv) \
	    > $(TS_BUILD)/logs/census_$$layout.log 2>&1 || { tail -n 20 $(TS_BUILD)/logs/census_$$layout.log; exit 1; }; \
	  python3 scripts/leakage_census.py $(TS_BUILD)/reports/census_$$layout.tsv $(TS_BUILD)/reports/census_$$layout.rpt || exit 1; \
	done

# LEF and one Liberty view for each corner, with the layout's leakage
$(TS_BUILD)/stamps/views.sha: $(TS_FINAL)/ruhr_ime.spef $(TS_VCD) FORCE
	$(call ts_stamp,$(TS_FINAL)/ruhr_ime.def $(TS_FINAL)/ruhr_ime.spef $(TS_VCD) flow/views.tcl $(BACKEND_COMMON) tools/tag_status.mk,$(VIEW_CORNERS) $(tool_versions))

$(TS_BUILD)/views/ruhr_ime.lef: $(TS_BUILD)/stamps/views.sha
	@for corner in $(VIEW_CORNERS); do \
	  echo "Writing $(TS_LABEL)'s $$corner views, log in $(TS_BUILD)/logs/views_$$corner.log"; \
	  $(TIME) -o $(TS_BUILD)/logs/views_$$corner.time $(call run_ts_view,$$corner) > $(TS_BUILD)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(TS_BUILD)/logs/views_$$corner.log; echo "views $$corner failed"; exit 1; }; \
	  cat $(TS_BUILD)/logs/views_$$corner.time; \
	  grep -h "^Leakage" $(TS_BUILD)/logs/views_$$corner.log; \
	done

# Function checks of the release's RTL
# The locked testbench with the release's test patches, its coverage and the
# mutants through the release's configuration, release 1.3's reset-edge check
# at the release's VERSION, and every unit testbench of the patched copy.
.PHONY: ts-function ts-reset-edge ts-unit-tests
ts-function: $(TS_SRC)/applied.txt
	signoff run $(TS_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_$(TS_TARGET)_function -j $(SIGNOFF_THREADS)

ts-reset-edge: $(TS_SRC)/applied.txt
	@RESET_EDGE_WORK_DIR=$(CURDIR)/$(TS_SRC_BUILD)/reset_edge_check bash tests/directed/run_reset_edge.sh --rtl $(TS_SRC)/rtl \
	  --rule check --reset all --version $(TS_VERSION)

ts-unit-tests: $(TS_SRC)/applied.txt
	@status=0; \
	for script in $(TS_SRC)/tests/unit/run_*.sh; do \
	  echo "Running $$script"; \
	  CORE_WORK_DIR=$(CURDIR)/$(TS_SRC_BUILD)/units/core ROUND_UNITS=1 bash $$script || status=1; \
	done; \
	exit $$status

# Equivalence of the final netlist with the release's RTL
.PHONY: equivalence-ts own-checks-ts signoff-ts handoff-ts handoff-ts-views
equivalence-ts: $(TS_FINAL)/ruhr_ime.def $(TS_BUILD)/synth/ruhr_ime.v
	@$(MAKE) --no-print-directory equivalence EQ_RELEASE=$(TS_EQ_RELEASE) EQ_LAYOUT=$(TS_FINAL)/ruhr_ime.odb \
	  EQ_RTL="$(TS_RTL_SOURCES)" EQ_STAGES=$(TS_BUILD)/synth/stages EQ_SYNTH_STAMP=$(TS_BUILD)/stamps/synth.sha

# The project's own checks on the ECO layout
# Release 1.7's checks on the ECO layout (scan shift through the chains, the
# four-state check, the floorplan check, the threshold share, the pin table,
# equivalence with release 1.8's RTL, the reset check from random start
# states on the final netlist, the spare check with the spare map), the
# spare map, the changed-mask list and the rerouted nets.
own-checks-ts: ts-layout $(TS_BUILD)/synth/ruhr_ime.v
	@status=0; \
	$(MAKE) --no-print-directory scan-sim DFT_LAYOUT=$(TS_FINAL)/ruhr_ime.odb SCAN_CHAINS=$(SPARE_LAYOUT)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory xprop DFT_LAYOUT=$(TS_FINAL)/ruhr_ime.odb XPROP_RTL=$(TS_SRC)/rtl \
	  XPROP_SYNTH_NETLIST=$(TS_BUILD)/synth/ruhr_ime.v || status=1; \
	echo "check-floorplan: $(TS_LABEL), final layout $(TS_FINAL)/ruhr_ime.def"; \
	$(call run_ts_floorplan_check) > $(TS_BUILD)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -h -E "^(pass|FAIL|check_floorplan)" $(TS_BUILD)/logs/check_floorplan.log || status=1; \
	mkdir -p $(TS_BUILD)/reports; \
	$(run_ts_cells_report) > $(TS_BUILD)/logs/final_cells.log 2>&1 || status=1; \
	cat $(TS_BUILD)/reports/final_cells.rpt || status=1; \
	$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(TS_FINAL)/ruhr_ime.def || status=1; \
	$(MAKE) --no-print-directory equivalence-ts || status=1; \
	$(MAKE) --no-print-directory power-up-reset-netlist PU_RESET_LAYOUT=$(TS_FINAL)/ruhr_ime.odb || status=1; \
	$(MAKE) --no-print-directory ts-spare-check || status=1; \
	$(MAKE) --no-print-directory ts-spare-check-negative || status=1; \
	$(MAKE) --no-print-directory ts-map-check || status=1; \
	$(MAKE) --no-print-directory ts-masks || status=1; \
	$(MAKE) --no-print-directory ts-masks-negative || status=1; \
	$(MAKE) --no-print-directory ts-rerouted || status=1; \
	exit $$status

# Sign-off of the release: its layout and the synthesis of its RTL, which
# sign-off's equivalence, size and gate simulation read, the sign-off command
# on its configuration, the own checks and the function checks of its RTL
signoff-ts: ts-layout ts-timing $(TS_BUILD)/synth/ruhr_ime.v
	@status=0; \
	signoff run $(TS_CONFIG) -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_RELEASE) --out $(TS_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks-ts || status=1; \
	$(MAKE) --no-print-directory ts-reset-edge || status=1; \
	$(MAKE) --no-print-directory ts-unit-tests || status=1; \
	exit $$status

# Hand-off of the release
# The ECO keeps release 1.0's pins and outline, so its LEF and pin table must
# equal release 1.0's. The spare table, with each spare free or used,
# and the changed-mask list go with the views.
handoff-ts: $(TS_FINAL)/ruhr_ime.gds $(TS_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef
	@$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$(TS_FINAL)/ruhr_ime.def
	@cmp $(TS_BUILD)/views/ruhr_ime.lef $(VIEWS)/ruhr_ime.lef \
	  && echo "The LEF of $(TS_LABEL) equals release 1.0's ($(VIEWS)/ruhr_ime.lef)" \
	  || { diff $(VIEWS)/ruhr_ime.lef $(TS_BUILD)/views/ruhr_ime.lef | head -n 20; echo "The LEF of $(TS_LABEL) differs from release 1.0's"; exit 1; }
	@$(MAKE) --no-print-directory ts-masks
	@$(MAKE) --no-print-directory handoff-ts-views HANDOFF_ENV="$(ts_env)" HANDOFF_LOGS=$(TS_BUILD)/logs

handoff-ts-views:
	$(call assemble_handoff,$(TS_BUILD),$(TS_BUILD)/handoff)
	@$(MAKE) --no-print-directory ts-spare-table TS_SPARE_TABLE=$(TS_BUILD)/handoff/ruhr_ime_spares.csv
	@$(MAKE) --no-print-directory ts-spare-table-check TS_SPARE_TABLE=$(TS_BUILD)/handoff/ruhr_ime_spares.csv
	@cp $(TS_BUILD)/reports/changed_masks.csv $(TS_BUILD)/handoff/ruhr_ime_changed_masks.csv
	@python3 -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1]))); sys.exit(0 if len(rows) > 1 else "empty changed-mask list")' $(TS_BUILD)/handoff/ruhr_ime_changed_masks.csv
	@cd $(TS_BUILD)/handoff && sha256sum $$(ls | grep -v '^SHA256SUMS$$') > SHA256SUMS
	@echo "Spare table in $(TS_BUILD)/handoff/ruhr_ime_spares.csv, changed masks in $(TS_BUILD)/handoff/ruhr_ime_changed_masks.csv"
