# Release 1.6: the one-unit grades' AXI4-Lite readys fall before a reset
# acts from any power-up state, as functional ECOs on the routed layouts of
# release 1.3 (900 MHz) and release 1.4 (1 GHz)
# Included by the Makefile after flow/two_units.mk. Releases 1.0 to 1.5 read
# none of it. Both ECOs take one patched copy of the sources: release 1.3's
# patches and then the derivative's ready patch, which touches the AXI4-Lite
# port alone and applies to release 1.3's RTL as it stands.

PU_SRC_BUILD := build/power_up_src
PU_SRC := $(PU_SRC_BUILD)/src
PU_PATCHES := eco/two_units_ready_rtl.patch
PU_RTL_SOURCES = $(patsubst rtl/%,$(PU_SRC)/rtl/%,$(RTL_SOURCES))

.PHONY: pu-source

$(PU_SRC_BUILD)/stamps/source.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(ECO_BASE_FILES) $(ECO_PATCHES) $(EDGE_PATCHES) $(PU_PATCHES); } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "Inputs of release 1.6's sources changed"; fi

$(PU_SRC)/applied.txt: $(PU_SRC_BUILD)/stamps/source.sha
	@rm -rf $(PU_SRC)
	@mkdir -p $(PU_SRC)/tools
	@cp -r rtl tests $(PU_SRC)/
	@cp tools/*.sh $(PU_SRC)/tools/
	@for patch in $(ECO_PATCHES) $(EDGE_PATCHES) $(PU_PATCHES); do \
	  echo "Applying $$patch to $(PU_SRC)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(PU_SRC) < $$patch > /dev/null \
	    || { echo "$$patch does not apply on top of the patches before it"; exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) $(EDGE_PATCHES) $(PU_PATCHES) > $@

pu-source: $(PU_SRC)/applied.txt

# Each ECO's folders, base layout and settings
# pu is the 900 MHz grade on release 1.3's layout, pu1g the 1 GHz grade on
# release 1.4's. The base folders hold each release's final layout with
# OpenROAD's parasitics of it, which BASE_EXTRACT makes; the floorplan check
# compares with the floorplan that each base was laid out in.
PU_GRADES := pu pu1g

# Both grades take release 1.6's sources at one round unit and keep release
# 1.0's LEF and pin table. Release 1.9's functional ECOs (flow/host_read.mk)
# set these for their own sources and bases.
pu_BUILD := build/power_up
pu_NAME := ruhr_ime_power_up
pu_LABEL := release 1.6 at 900 MHz
pu_BASE_FINAL := $(EDGE_FINAL)
pu_BASE_CHAINS := $(EDGE_BUILD)/scan_chains.txt
pu_BASE_EXTRACT := $(EDGE_BUILD)/extract/ruhr_ime.spef
pu_BASE_VCD := $(EDGE_BUILD)/power/workload_ports.vcd
pu_ENV :=
pu_PERIOD_NS := 1.111
pu_FLOORPLAN_BUILD := $(BUILD)
pu_SRC := $(PU_SRC)
pu_RTL_SOURCES = $(PU_RTL_SOURCES)
pu_ROUND_UNITS := 1
pu_REF_LEF = $(VIEWS)/ruhr_ime.lef
pu_REF_LABEL := release 1.0
pu_PATHS = $(PU_PATHS)

pu1g_BUILD := build/power_up_1ghz
pu1g_NAME := ruhr_ime_1ghz_power_up
pu1g_LABEL := release 1.6 at 1 GHz
pu1g_BASE_FINAL := $(GRADE_FINAL)
pu1g_BASE_CHAINS := $(GRADE_LAYOUT)/scan_chains.txt
pu1g_BASE_EXTRACT := $(GRADE_FINAL)/ruhr_ime.spef
pu1g_BASE_VCD := $(GRADE_BUILD)/power/workload_ports.vcd
pu1g_ENV = $(grade_env)
pu1g_PERIOD_NS := $(GRADE_PERIOD_NS)
pu1g_FLOORPLAN_BUILD := $(GRADE_LAYOUT)
pu1g_SRC := $(PU_SRC)
pu1g_RTL_SOURCES = $(PU_RTL_SOURCES)
pu1g_ROUND_UNITS := 1
pu1g_REF_LEF = $(VIEWS)/ruhr_ime.lef
pu1g_REF_LABEL := release 1.0
pu1g_PATHS = $(PU_PATHS)

PU_PATHS := flow/power_up_paths.txt

include tools/power_up.mk

# Rules of one ECO, $(1) being its grade
define pu_rules

$(1)_FINAL := $$($(1)_BUILD)/final
$(1)_CONFIG := signoff/$$($(1)_NAME).toml
$(1)_FROZEN := signoff/$$($(1)_NAME)_frozen.toml
$(1)_SIGNOFF_OUT := build/signoff/$$($(1)_NAME)

.PHONY: $(1)-synth $(1)-target $(1)-layout $(1)-clock-report $(1)-timing $(1)-power $(1)-census
.PHONY: $(1)-frozen $(1)-frozen-check equivalence-$(1) own-checks-$(1) signoff-$(1) handoff-$(1) handoff-$(1)-views picture-$(1)

# Synthesis of the release's RTL at the grade's period
$$($(1)_BUILD)/stamps/synth.sha: $$($(1)_SRC)/applied.txt FORCE
	$$(call pu_stamp,$(1),$$($(1)_RTL_SOURCES) tools/synth.tcl tools/power_up.mk flow/settings.tcl constraints/func.sdc,ROUND_UNITS=$$($(1)_ROUND_UNITS) $$($(1)_ENV) $$(tool_versions))

$$($(1)_BUILD)/synth/ruhr_ime.v: $$($(1)_BUILD)/stamps/synth.sha
	@echo "Running synthesis of $$($(1)_LABEL), log in $$($(1)_BUILD)/logs/synth.log"
	@rm -rf $$($(1)_BUILD)/synth/stages
	@$$(TIME) -o $$($(1)_BUILD)/logs/synth.time $$(call run_pu_synth,$(1)) > $$($(1)_BUILD)/logs/synth.log 2>&1 \
	  || { tail -n 30 $$($(1)_BUILD)/logs/synth.log; echo "synthesis of $$($(1)_LABEL) failed"; exit 1; }
	@cat $$($(1)_BUILD)/logs/synth.time

$(1)-synth: $$($(1)_BUILD)/synth/ruhr_ime.v

# The ECO's target netlist
# From the synthesis of the patched RTL, with the base's scan flops and
# chains. A grade with a hand-mapped patch has none: the ECO stage applies
# the patch to the base's layout as it stands.
ifeq ($$($(1)_HAND_PATCH),)
$(1)_ECO_INPUTS := $$($(1)_BUILD)/4_target.odb
$(1)_ECO_PREREQUISITES := $$($(1)_BUILD)/4_target.odb
$$($(1)_BUILD)/stamps/eco_netlist.sha: $$($(1)_BUILD)/synth/ruhr_ime.v FORCE
	$$(call pu_stamp,$(1),$$($(1)_BUILD)/synth/ruhr_ime.v flow/eco_netlist.tcl $$(STAGE_COMMON) tools/power_up.mk,$$($(1)_ENV) $$(tool_versions))

$$($(1)_BUILD)/2_floorplan.odb: $$($(1)_BUILD)/stamps/eco_netlist.sha
	$$(call pu_stage,$(1),eco_netlist)

$$($(1)_BUILD)/stamps/scan_swap.sha: $$($(1)_BUILD)/2_floorplan.odb FORCE
	$$(call pu_stamp,$(1),$$($(1)_BUILD)/2_floorplan.odb flow/scan_swap.tcl $$(STAGE_COMMON) tools/power_up.mk,$$($(1)_ENV) $$(tool_versions))

$$($(1)_BUILD)/3_scan.odb: $$($(1)_BUILD)/stamps/scan_swap.sha
	$$(call pu_stage,$(1),scan_swap)

$$($(1)_BUILD)/stamps/eco_stitch.sha: $$($(1)_BUILD)/3_scan.odb $$($(1)_BASE_FINAL)/ruhr_ime.def FORCE
	$$(call pu_stamp,$(1),$$($(1)_BUILD)/3_scan.odb $$($(1)_BASE_CHAINS) flow/eco_stitch.tcl $$(STAGE_COMMON) tools/power_up.mk,$$($(1)_ENV) $$(tool_versions))

$$($(1)_BUILD)/4_target.odb: $$($(1)_BUILD)/stamps/eco_stitch.sha
	$$(call pu_stage,$(1),eco_stitch)

$(1)-target: $$($(1)_BUILD)/4_target.odb
else
# The base's chains and kept flop names are written by its own stages, so
# its final layout stands for them as the prerequisite
$(1)_ECO_INPUTS := $$($(1)_HAND_PATCH) $$($(1)_BASE_CHAINS) $$($(1)_BASE_KEPT_NAMES) flow/hand_patch.tcl flow/eco_queries.tcl flow/spare_set.tcl flow/spare_set.txt
$(1)_ECO_PREREQUISITES := $$($(1)_HAND_PATCH) $$($(1)_BASE_FINAL)/ruhr_ime.def
endif

# ECO on the base's finished layout, timed on OpenROAD's parasitics of it,
# with the new gates in RVT
$$($(1)_BUILD)/stamps/eco_layout.sha: $$($(1)_ECO_PREREQUISITES) $$($(1)_BASE_EXTRACT) FORCE
	$$(call pu_stamp,$(1),$$($(1)_ECO_INPUTS) $$($(1)_BASE_FINAL)/ruhr_ime.def $$($(1)_BASE_FINAL)/ruhr_ime.spef flow/eco_layout.tcl tools/hooks/eco_layout.tcl $$(BACKEND_COMMON) tools/power_up.mk,$$($(1)_ENV) $$($(1)_NET_PREFIX) $$(tool_versions))

$$($(1)_FINAL)/ruhr_ime.def: $$($(1)_BUILD)/stamps/eco_layout.sha
	$$(call pu_stage,$(1),eco_layout)
	@grep -h -E "^(ECO changes|ECO netlist)" $$($(1)_BUILD)/logs/eco_layout.log

# Parasitics of the ECO layout from OpenROAD, in place of the layout tool's
$$($(1)_BUILD)/stamps/final_extract.sha: $$($(1)_FINAL)/ruhr_ime.def FORCE
	$$(call pu_stamp,$(1),$$($(1)_FINAL)/ruhr_ime.def $$($(1)_BUILD)/stamps/eco_layout.sha flow/extract.tcl flow/settings.tcl,$$(extract_version))

$$($(1)_BUILD)/extract/ruhr_ime.spef: $$($(1)_BUILD)/stamps/final_extract.sha
	@mkdir -p $$(@D)
	@echo "Extracting $$($(1)_FINAL)/ruhr_ime.def with OpenROAD, log in $$($(1)_BUILD)/logs/final_extract.log"
	@$$(TIME) -o $$($(1)_BUILD)/logs/final_extract.time env EXTRACT_DEF=$$($(1)_FINAL)/ruhr_ime.def EXTRACT_SPEF=$$@ \
	  openroad -no_splash -exit flow/extract.tcl > $$($(1)_BUILD)/logs/final_extract.log 2>&1 \
	  || { tail -n 20 $$($(1)_BUILD)/logs/final_extract.log; echo "extraction failed"; exit 1; }
	@cp $$@ $$($(1)_FINAL)/ruhr_ime.spef
	@cat $$($(1)_BUILD)/logs/final_extract.time

# GDS
$$($(1)_BUILD)/stamps/gds.sha: $$($(1)_FINAL)/ruhr_ime.def FORCE
	$$(call pu_stamp,$(1),$$($(1)_FINAL)/ruhr_ime.def $$($(1)_FINAL)/layout_views.json scripts/merge_gds.py,$$(klayout_version))

$$($(1)_FINAL)/ruhr_ime.gds: $$($(1)_BUILD)/stamps/gds.sha
	@echo "Streaming the GDS of $$($(1)_LABEL), log in $$($(1)_BUILD)/logs/gds.log"
	@$$(TIME) -o $$($(1)_BUILD)/logs/gds.time python3 scripts/merge_gds.py $$($(1)_FINAL)/layout_views.json $$@ > $$($(1)_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $$($(1)_BUILD)/logs/gds.log; echo "gds of $$($(1)_LABEL) failed"; exit 1; }
	@cat $$($(1)_BUILD)/logs/gds.time

# Clock trees of the ECO layout at each mode and corner
# The ECO keeps the base's tree, so this measures it again with the new loads.
$(1)-clock-report: $$($(1)_BUILD)/extract/ruhr_ime.spef
	@failed=0; for mode in $$(CLOCK_MODES); do for corner in $$(VIEW_CORNERS); do \
	  echo "Measuring the clock trees of $$($(1)_LABEL) in $$$$mode at $$$$corner, log in $$($(1)_BUILD)/logs/clock_$$$${mode}_$$$$corner.log"; \
	  $$(call run_pu_clock_report,$(1),$$$$mode,$$$$corner) > $$($(1)_BUILD)/logs/clock_$$$${mode}_$$$$corner.log 2>&1 || failed=1; \
	  grep -h -E "^(FAIL|clock_report)" $$($(1)_BUILD)/logs/clock_$$$${mode}_$$$$corner.log || failed=1; \
	done; done; \
	if [ $$$$failed -ne 0 ]; then echo "$(1)-clock-report failed"; exit 1; fi

# Flow timing of the base and the ECO layout
# One session for each layout, mode and corner, on OpenROAD's parasitics read
# before the SDC, with the new paths in full and the worst path through each
# cell that the ECO added, other than tie cells, whose constants start no
# path. The ECO layout must meet setup and hold in each.
$(1)-timing: $$($(1)_BUILD)/extract/ruhr_ime.spef $$($(1)_PATHS)
	@mkdir -p $$($(1)_BUILD)/reports
	@{ cat $$($(1)_PATHS); echo "# Each cell that the ECO added, from $$($(1)_BUILD)/reports/eco_changes.tsv"; \
	  awk -F '\t' '$$$$1 == "added" && $$$$3 !~ /^TIE/ { print "max through " $$$$2; print "min through " $$$$2 }' $$($(1)_BUILD)/reports/eco_changes.tsv; } \
	  > $$($(1)_BUILD)/reports/timing_paths.txt
	@failed=0; for layout in base final; do for mode in $$(CLOCK_MODES); do for corner in $$(VIEW_CORNERS); do \
	  folder=$$($(1)_BASE_FINAL); paths=; \
	  [ $$$$layout = final ] && { folder=$$($(1)_FINAL); paths=TIMING_PATHS=$$($(1)_BUILD)/reports/timing_paths.txt; }; \
	  report=$$($(1)_BUILD)/reports/timing_$$$${layout}_$$$${mode}_$$$$corner.rpt; \
	  $$(call run_pu_timing,$(1),$$$$mode,$$$$corner,$$$$folder,$$$$paths) > $$$$report 2>&1 || { tail -n 20 $$$$report; exit 1; }; \
	  line=$$$$(grep -h "^layout_timing $$$$mode $$$$corner" $$$$report) || { echo "$(1)-timing: no figures in $$$$report"; exit 1; }; \
	  echo "$$$$layout $$$$line"; \
	  if [ $$$$layout = final ] && echo "$$$$line" | grep -q -- "_ps -"; then failed=1; fi; \
	done; done; done; \
	if [ $$$$failed -ne 0 ]; then echo "$(1)-timing: $$($(1)_LABEL) misses setup or hold"; exit 1; fi

$(1)-layout: $$($(1)_FINAL)/ruhr_ime.gds $$($(1)_BUILD)/extract/ruhr_ime.spef $(1)-clock-report $(1)-timing

# Workload activity at the slice's ports, on the release's RTL at the grade's clock
$$($(1)_BUILD)/stamps/workload.sha: $$($(1)_SRC)/applied.txt $$(SIM_DIR)/fakeram_256x128.v FORCE
	$$(call pu_stamp,$(1),$$($(1)_SRC)/tests/bench.f $$(WORKLOAD_WRAPPER) $$(SIM_DIR)/fakeram_256x128.v tools/power_up.mk $$(addprefix $$($(1)_SRC)/,$$(shell cat $$($(1)_SRC)/tests/bench.f 2>/dev/null)),$$($(1)_PERIOD_NS) $$(tool_versions))

$$($(1)_BUILD)/power/workload_ports.vcd: $$($(1)_BUILD)/stamps/workload.sha
	@mkdir -p $$(@D)
	@{ echo $$(SIM_DIR)/fakeram_256x128.v; echo $$(kit_cell_models); \
	  sed 's|^|$$($(1)_SRC)/|' $$($(1)_SRC)/tests/bench.f; echo $$(WORKLOAD_WRAPPER); } > $$($(1)_BUILD)/power/workload.f
	@echo "Running the workload on $$($(1)_LABEL) with the ports dumped, log in $$($(1)_BUILD)/power/workload.log"
	@$$(call run_pu_workload_sim,$(1),$$($(1)_BUILD)/power/workload.f,$$@) > $$($(1)_BUILD)/power/workload.log 2>&1 \
	  || { tail -n 20 $$($(1)_BUILD)/power/workload.log; echo "workload run failed"; exit 1; }
	@grep -q '^BENCH PASS$$$$' $$($(1)_BUILD)/power/workload.log || { echo "the workload run did not pass"; exit 1; }

# Flow power of the base and the ECO layout at each corner, each on its own
# release's port activity
$(1)-power: $$($(1)_BUILD)/power/workload_ports.vcd $$($(1)_BASE_VCD) $$($(1)_BUILD)/extract/ruhr_ime.spef
	@for layout in base final; do for corner in $$(VIEW_CORNERS); do \
	  folder=$$($(1)_BASE_FINAL); vcd=$$($(1)_BASE_VCD); \
	  [ $$$$layout = final ] && { folder=$$($(1)_FINAL); vcd=$$($(1)_BUILD)/power/workload_ports.vcd; }; \
	  report=$$($(1)_BUILD)/power/power_$$$${layout}_$$$$corner.rpt; \
	  $$(call run_pu_flow_power,$(1),$$$$folder,$$$$folder/ruhr_ime.spef,$$$$corner,$$$$vcd) > $$$$report 2>&1 \
	    || { tail -n 20 $$$$report; exit 1; }; \
	  grep -h "^flow_power $$$$corner total" $$$$report | sed "s/^/$$$$layout /" || { echo "no total in $$$$report"; exit 1; }; \
	done; done

# Cells by class and flavour of the base and the ECO layout
$(1)-census: $$($(1)_BUILD)/extract/ruhr_ime.spef scripts/leakage_census.py
	@mkdir -p $$($(1)_BUILD)/reports
	@for layout in base final; do \
	  folder=$$($(1)_BASE_FINAL); [ $$$$layout = final ] && folder=$$($(1)_FINAL); \
	  echo "Taking the census of $$$$folder, log in $$($(1)_BUILD)/logs/census_$$$$layout.log"; \
	  $$(call run_pu_census,$(1),$$$$folder/ruhr_ime.odb,$$$$folder/ruhr_ime.spef,$$($(1)_BUILD)/reports/census_$$$$layout.tsv) \
	    > $$($(1)_BUILD)/logs/census_$$$$layout.log 2>&1 || { tail -n 20 $$($(1)_BUILD)/logs/census_$$$$layout.log; exit 1; }; \
	  python3 scripts/leakage_census.py $$($(1)_BUILD)/reports/census_$$$$layout.tsv $$($(1)_BUILD)/reports/census_$$$$layout.rpt || exit 1; \
	done

# LEF and one Liberty view for each corner, with the layout's leakage
$$($(1)_BUILD)/stamps/views.sha: $$($(1)_BUILD)/extract/ruhr_ime.spef $$($(1)_BUILD)/power/workload_ports.vcd FORCE
	$$(call pu_stamp,$(1),$$($(1)_FINAL)/ruhr_ime.def $$($(1)_FINAL)/ruhr_ime.spef $$($(1)_BUILD)/power/workload_ports.vcd flow/views.tcl tools/power_up.mk $$(BACKEND_COMMON),$$(VIEW_CORNERS) $$($(1)_ENV) $$(tool_versions))

$$($(1)_BUILD)/views/ruhr_ime.lef: $$($(1)_BUILD)/stamps/views.sha
	@for corner in $$(VIEW_CORNERS); do \
	  echo "Writing the $$$$corner views of $$($(1)_LABEL), log in $$($(1)_BUILD)/logs/views_$$$$corner.log"; \
	  $$(TIME) -o $$($(1)_BUILD)/logs/views_$$$$corner.time $$(call run_pu_view,$(1),$$$$corner) > $$($(1)_BUILD)/logs/views_$$$$corner.log 2>&1 \
	    || { tail -n 20 $$($(1)_BUILD)/logs/views_$$$$corner.log; echo "views $$$$corner failed"; exit 1; }; \
	  cat $$($(1)_BUILD)/logs/views_$$$$corner.time; \
	  grep -h "^Leakage" $$($(1)_BUILD)/logs/views_$$$$corner.log; \
	done

# Hand-off
# The ECO keeps the pins and the outline, so its LEF and pin table must equal
# those of the outline's first release.
handoff-$(1): $$($(1)_FINAL)/ruhr_ime.gds $$($(1)_BUILD)/views/ruhr_ime.lef $$($(1)_REF_LEF)
	@$$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$$($(1)_FINAL)/ruhr_ime.def $$($(1)_PIN_TABLE_ARGS)
	@cmp $$($(1)_BUILD)/views/ruhr_ime.lef $$($(1)_REF_LEF) \
	  && echo "The LEF of $$($(1)_LABEL) equals $$($(1)_REF_LABEL)'s ($$($(1)_REF_LEF))" \
	  || { diff $$($(1)_REF_LEF) $$($(1)_BUILD)/views/ruhr_ime.lef | head -n 20; echo "The LEF of $$($(1)_LABEL) differs from $$($(1)_REF_LABEL)'s"; exit 1; }
	@$$(MAKE) --no-print-directory handoff-$(1)-views HANDOFF_ENV="$$($(1)_ENV)" HANDOFF_LOGS=$$($(1)_BUILD)/logs $$($(1)_PIN_TABLE_ARGS)

handoff-$(1)-views:
	$$(call assemble_handoff,$$($(1)_BUILD),$$($(1)_BUILD)/handoff)

# Equivalence of the ECO layout's netlist with the release's RTL
equivalence-$(1): $$($(1)_FINAL)/ruhr_ime.def $$($(1)_BUILD)/synth/ruhr_ime.v
	@$$(MAKE) --no-print-directory equivalence ROUND_UNITS=$$($(1)_ROUND_UNITS) EQ_RELEASE=$$($(1)_NAME) EQ_LAYOUT=$$($(1)_FINAL)/ruhr_ime.odb \
	  EQ_RTL="$$($(1)_RTL_SOURCES)" EQ_STAGES=$$($(1)_BUILD)/synth/stages EQ_SYNTH_STAMP=$$($(1)_BUILD)/stamps/synth.sha \
	  EQ_NAME_MAP=$$($(1)_BUILD)/reports/kept_names.tsv

# The project's own checks on the ECO layout
# As on its base: scan shift through the chains, the four-state check on the
# patched RTL and the ECO's netlists, the floorplan check, the threshold
# share and utilization, the pin table and equivalence, and the reset check
# from random start states on the final netlist.
own-checks-$(1): $(1)-layout $$($(1)_BUILD)/synth/ruhr_ime.v
	@status=0; \
	$$(MAKE) --no-print-directory scan-sim DFT_LAYOUT=$$($(1)_FINAL)/ruhr_ime.odb SCAN_CHAINS=$$($(1)_BUILD)/scan_chains.txt || status=1; \
	$$(MAKE) --no-print-directory xprop DFT_LAYOUT=$$($(1)_FINAL)/ruhr_ime.odb XPROP_RTL=$$($(1)_SRC)/rtl \
	  XPROP_SYNTH_NETLIST=$$($(1)_BUILD)/synth/ruhr_ime.v || status=1; \
	echo "check-floorplan: $$($(1)_LABEL), final layout $$($(1)_FINAL)/ruhr_ime.def"; \
	$$(call run_pu_floorplan_check,$(1)) > $$($(1)_BUILD)/logs/check_floorplan.log 2>&1 || status=1; \
	grep -h -E "^(pass|FAIL|check_floorplan)" $$($(1)_BUILD)/logs/check_floorplan.log || status=1; \
	mkdir -p $$($(1)_BUILD)/reports; \
	$$(call run_pu_cells_report,$(1)) > $$($(1)_BUILD)/logs/final_cells.log 2>&1 || status=1; \
	cat $$($(1)_BUILD)/reports/final_cells.rpt || status=1; \
	$$(MAKE) --no-print-directory pin-table-check PIN_TABLE_LAYOUT=$$($(1)_FINAL)/ruhr_ime.def $$($(1)_PIN_TABLE_ARGS) || status=1; \
	$$(MAKE) --no-print-directory equivalence-$(1) || status=1; \
	$$(MAKE) --no-print-directory power-up-reset-netlist PU_RESET_LAYOUT=$$($(1)_FINAL)/ruhr_ime.odb PU_RESET_UNITS=$$($(1)_ROUND_UNITS) || status=1; \
	exit $$$$status

# Sign-off: the ECO layout and the synthesis of its RTL, which sign-off's
# equivalence, size and gate simulation read, the sign-off command on its
# configuration, and the own checks
signoff-$(1): $(1)-layout $(1)-frozen-check $$($(1)_BUILD)/synth/ruhr_ime.v
	@status=0; \
	signoff run $$($(1)_CONFIG) -j $$(SIGNOFF_RUN_THREADS) $$(SIGNOFF_RELEASE) --out $$($(1)_SIGNOFF_OUT) || status=1; \
	$$(MAKE) --no-print-directory own-checks-$(1) || status=1; \
	exit $$$$status

# The committed frozen table must match the ECO's change list
$(1)-frozen: $$($(1)_FINAL)/ruhr_ime.def
	python3 scripts/eco_frozen.py $$($(1)_BUILD)/reports/eco_changes.tsv $$($(1)_BASE_FINAL)/ruhr_ime.def $$($(1)_FROZEN)

$(1)-frozen-check: $$($(1)_FINAL)/ruhr_ime.def
	@python3 scripts/eco_frozen.py $$($(1)_BUILD)/reports/eco_changes.tsv $$($(1)_BASE_FINAL)/ruhr_ime.def $$($(1)_BUILD)/frozen.toml
	@cmp -s $$($(1)_BUILD)/frozen.toml $$($(1)_FROZEN) \
	  || { diff $$($(1)_FROZEN) $$($(1)_BUILD)/frozen.toml | head -n 20; \
	       echo "$$($(1)_FROZEN) differs from the ECO's change list: run make $(1)-frozen"; exit 1; }
	@echo "$$($(1)_FROZEN) matches the ECO's change list"

# Picture of the ECO layout with the added cells marked, for the run record
picture-$(1): $$($(1)_FINAL)/ruhr_ime.def scripts/layout_picture.py
	@mkdir -p doc/images $$($(1)_BUILD)/reports
	python3 scripts/layout_picture.py $$($(1)_FINAL)/ruhr_ime.def doc/images/layout_$$($(1)_NAME).png \
	  --mark $$($(1)_BUILD)/reports/eco_changes.tsv \
	  --report $$($(1)_BUILD)/reports/picture_units.rpt > $$($(1)_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 5 $$($(1)_BUILD)/logs/picture.log; exit 1; }
	@grep -E "^(Assigned|Other|Marked|Wrote)" $$($(1)_BUILD)/logs/picture.log

endef

define pu_stamp
	@mkdir -p $(@D) $($(1)_BUILD)/logs
	@new=$@.new.$$$$; { sha256sum $(2); echo "$(3)"; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; echo "Inputs of $($(1)_LABEL)'s $(basename $(@F)) changed"; fi
endef

define pu_stage
	@echo "Running $(2) for $($(1)_LABEL), log in $($(1)_BUILD)/logs/$(2).log"
	@$(TIME) -o $($(1)_BUILD)/logs/$(2).time $(call run_pu_stage,$(1),$(2)) > $($(1)_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $($(1)_BUILD)/logs/$(2).log; echo "$(2) failed"; exit 1; }
	@cat $($(1)_BUILD)/logs/$(2).time
endef

klayout_version = $(shell python3 -c 'import klayout; print(klayout.__version__)')

$(foreach grade,$(PU_GRADES),$(eval $(call pu_rules,$(grade))))

# Function checks of release 1.6's RTL
# The locked testbench with release 1.1's and 1.3's test patches, its
# coverage and the mutants, through the 900 MHz configuration.
.PHONY: pu-function pu-reset-edge pu-unit-tests
pu-function: $(PU_SRC)/applied.txt
	signoff run $(pu_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_pu_function -j $(SIGNOFF_THREADS)

# Release 1.3's reset-edge check on release 1.6's RTL
pu-reset-edge: $(PU_SRC)/applied.txt
	@RESET_EDGE_WORK_DIR=$(CURDIR)/$(PU_SRC_BUILD)/reset_edge_check bash tests/directed/run_reset_edge.sh --rtl $(PU_SRC)/rtl \
	  --rule check --reset all --version 0x0001_0003

# Every unit testbench in release 1.6's copy, at one round unit
pu-unit-tests: $(PU_SRC)/applied.txt
	@status=0; \
	for script in $(PU_SRC)/tests/unit/run_*.sh; do \
	  echo "Running $$script"; \
	  CORE_WORK_DIR=$(CURDIR)/$(PU_SRC_BUILD)/units/core ROUND_UNITS=1 bash $$script || status=1; \
	done; \
	exit $$status
