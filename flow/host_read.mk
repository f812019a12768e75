# Release 1.9: the host read port presents a line's beat 0 only once the
# line's last block is loaded, at 900 MHz, at 1 GHz and at two units
# Included by the Makefile after flow/tag_status.mk and flow/changed_masks.mk.
# Releases 1.0 to 1.8 read none of it. At 900 MHz the repair is a metal-only
# ECO on release 1.8's spares, made by release 1.8's rules with the TS_
# variables below; the 1 GHz grade and the derivative, which have no spares,
# take it as functional ECOs on releases 1.6 and 1.5 by release 1.6's rules.

HR_PATCHES := eco/host_read_rtl.patch eco/host_read_tests.patch

# Release 1.9 at 900 MHz
# Each hr- target runs the ts- target of the same name in a make of its own,
# with these settings on its command line, so that every nested make keeps
# them. The base is release 1.8's final layout, which this make builds first.
HR_BUILD := build/host_read
HR_FINAL := $(HR_BUILD)/final
HR_NAME := ruhr_ime_host_read
HR_SRC := build/host_read_src/src
HR_MAP := eco/host_read_spare_map.tsv
hr_settings = TS_SRC_BUILD=build/host_read_src "TS_PATCHES=$(TS_PATCHES) $(HR_PATCHES)" \
  TS_BUILD=$(HR_BUILD) TS_NAME=$(HR_NAME) "TS_LABEL=release 1.9" TS_EQ_RELEASE=host_read TS_TARGET=hr \
  TS_BASE_FINAL=$(TS_FINAL) "TS_BASE_LABEL=release 1.8's final layout" TS_BASE_VCD=$(TS_VCD) \
  TS_PATCH=eco/host_read_patch.tsv TS_MAP=$(HR_MAP) TS_NET_PREFIX=eco19_ TS_PATHS=flow/host_read_paths.txt \
  "TS_USED_MAPS=$(TS_MAP) $(HR_MAP)" "TS_NET_PREFIXES=eco18_ eco19_" TS_SPARE_TABLE=doc/spare_table_1_9.csv \
  TS_SPARE_NEGATIVE_RETIE=spare_g04_aoi21_1/B "TS_SPARE_NEGATIVE_TIE=spare_g09_nor2_1 _010702_" \
  TS_PICTURE_WINDOW=100,0,160,40

HR_TS_TARGETS := source synth function reset-edge unit-tests
HR_BASED_TARGETS := map map-check eco layout timing census power rerouted spare-check spare-check-negative \
  spare-table spare-table-check masks masks-negative
.PHONY: $(addprefix hr-,$(HR_TS_TARGETS) $(HR_BASED_TARGETS)) equivalence-hr own-checks-hr signoff-hr handoff-hr picture-hr

$(addprefix hr-,$(HR_TS_TARGETS)):
	@$(MAKE) --no-print-directory $(patsubst hr-%,ts-%,$@) $(hr_settings)

$(addprefix hr-,$(HR_BASED_TARGETS)): ts-layout $(TS_VCD)
	@$(MAKE) --no-print-directory $(patsubst hr-%,ts-%,$@) $(hr_settings)

equivalence-hr own-checks-hr signoff-hr handoff-hr picture-hr: ts-layout $(TS_VCD)
	@$(MAKE) --no-print-directory $(patsubst %-hr,%-ts,$@) $(hr_settings)

# Sources of the 1 GHz grade and the derivative
# Release 1.6's and release 1.5's patched sources, then release 1.9's patches
define hr_source_rules

$$($(1)_SRC_BUILD)/stamps/source.sha: FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $$(ECO_BASE_FILES) $$($(1)_ALL_PATCHES); } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "Inputs of $$($(1)_LABEL)'s sources changed"; fi

$$($(1)_SRC)/applied.txt: $$($(1)_SRC_BUILD)/stamps/source.sha
	@rm -rf $$($(1)_SRC)
	@mkdir -p $$($(1)_SRC)/tools
	@cp -r rtl tests $$($(1)_SRC)/
	@cp tools/*.sh $$($(1)_SRC)/tools/
	@for patch in $$($(1)_ALL_PATCHES); do \
	  echo "Applying $$$$patch to $$($(1)_SRC)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $$($(1)_SRC) < $$$$patch > /dev/null \
	    || { echo "$$$$patch does not apply on top of the patches before it"; exit 1; }; \
	done
	@printf '%s\n' $$($(1)_ALL_PATCHES) > $$@

$(1)-source: $$($(1)_SRC)/applied.txt

endef

# Release 1.9 at 1 GHz, on release 1.6's layout at 1 GHz
hr1g_SRC_BUILD := build/host_read_1ghz_src
hr1g_SRC := $(hr1g_SRC_BUILD)/src
hr1g_ALL_PATCHES := $(ECO_PATCHES) $(EDGE_PATCHES) $(PU_PATCHES) $(HR_PATCHES)
hr1g_RTL_SOURCES = $(patsubst rtl/%,$(hr1g_SRC)/rtl/%,$(RTL_SOURCES))
hr1g_ROUND_UNITS := 1
hr1g_BUILD := build/host_read_1ghz
hr1g_NAME := ruhr_ime_1ghz_host_read
hr1g_LABEL := release 1.9 at 1 GHz
hr1g_BASE_FINAL := $(pu1g_FINAL)
hr1g_BASE_CHAINS := $(pu1g_BUILD)/scan_chains.txt
hr1g_BASE_EXTRACT := $(pu1g_BUILD)/extract/ruhr_ime.spef
hr1g_BASE_VCD := $(pu1g_BUILD)/power/workload_ports.vcd
hr1g_ENV = $(grade_env)
hr1g_CLOCK_ENV :=
hr1g_PERIOD_NS := $(GRADE_PERIOD_NS)
hr1g_FLOORPLAN_BUILD := $(GRADE_LAYOUT)
hr1g_REF_LEF = $(VIEWS)/ruhr_ime.lef
hr1g_REF_LABEL := release 1.0
hr1g_PATHS := flow/host_read_functional_paths.txt
hr1g_HAND_PATCH := eco/host_read_1ghz_patch.tsv
hr1g_NET_PREFIX := eco19_
hr1g_BASE_KEPT_NAMES := $(pu1g_BUILD)/reports/kept_names.tsv

# Release 1.9 at two units, on release 1.5's layout
hrtu_SRC_BUILD := build/host_read_two_units_src
hrtu_SRC := $(hrtu_SRC_BUILD)/src
hrtu_ALL_PATCHES := $(ECO_PATCHES) $(EDGE_PATCHES) $(TU_PATCHES) $(HR_PATCHES)
hrtu_RTL_SOURCES = $(patsubst rtl/%,$(hrtu_SRC)/rtl/%,$(RTL_SOURCES))
hrtu_ROUND_UNITS := $(TU_ROUND_UNITS)
hrtu_BUILD := build/host_read_two_units
hrtu_NAME := ruhr_ime_two_units_host_read
hrtu_LABEL := release 1.9 at two units
hrtu_BASE_FINAL := $(TU_FINAL)
hrtu_BASE_CHAINS := $(TU_LAYOUT)/scan_chains.txt
hrtu_BASE_EXTRACT := $(TU_FINAL)/ruhr_ime.spef
hrtu_BASE_VCD := $(TU_BUILD)/power/workload_ports.vcd
hrtu_ENV = $(two_units_env)
hrtu_CLOCK_ENV := CLOCK_SINK_SLEW_LIMIT_PS=$(TU_SINK_SLEW_PS)
hrtu_PERIOD_NS := 1.111
hrtu_FLOORPLAN_BUILD := $(TU_LAYOUT)
hrtu_REF_LEF = $(TU_BUILD)/views/ruhr_ime.lef
hrtu_REF_LABEL := release 1.5
hrtu_PIN_TABLE_ARGS := PIN_TABLE=$(TU_PIN_TABLE) PIN_TABLE_TARGET=tu-pin-table
hrtu_PATHS := flow/host_read_functional_paths.txt
# Synthesis puts the gate of the patched RTL on the path from the decrypt
# units' results at two units, so the patch is mapped by hand onto the
# registers' side (plan, Release 1.9)
hrtu_HAND_PATCH := eco/host_read_two_units_patch.tsv
hrtu_NET_PREFIX := eco19_

HR_GRADES := hr1g hrtu
$(foreach grade,$(HR_GRADES),$(eval $(call hr_source_rules,$(grade))))
$(foreach grade,$(HR_GRADES),$(eval $(call pu_rules,$(grade))))

# Function checks of release 1.9's RTL at 1 GHz and at two units
# The locked testbench with the release's test patches, its coverage and the
# mutants through each configuration, release 1.3's reset-edge check and the
# unit testbenches of each copy
.PHONY: hr1g-function hrtu-function hr1g-reset-edge hrtu-reset-edge hr1g-unit-tests hrtu-unit-tests
hr1g-function hrtu-function: %-function: FORCE
	@$(MAKE) --no-print-directory $($*_SRC)/applied.txt
	signoff run $($*_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci_$*_function -j $(SIGNOFF_THREADS)

hr1g-reset-edge hrtu-reset-edge: %-reset-edge: FORCE
	@$(MAKE) --no-print-directory $($*_SRC)/applied.txt
	@RESET_EDGE_WORK_DIR=$(CURDIR)/$($*_SRC_BUILD)/reset_edge_check bash tests/directed/run_reset_edge.sh --rtl $($*_SRC)/rtl \
	  --rule check --reset all --version 0x0001_0003

hr1g-unit-tests hrtu-unit-tests: %-unit-tests: FORCE
	@$(MAKE) --no-print-directory $($*_SRC)/applied.txt
	@status=0; \
	for script in $($*_SRC)/tests/unit/run_*.sh; do \
	  echo "Running $$script"; \
	  CORE_WORK_DIR=$(CURDIR)/$($*_SRC_BUILD)/units/core ROUND_UNITS=$($*_ROUND_UNITS) bash $$script || status=1; \
	done; \
	exit $$status

# Sign-off of release 1.9: each layout's sign-off run and own checks, the
# checks of each copy's RTL, and the reset check from random start states on
# release 1.9's RTL at one and two units
.PHONY: hr-layouts signoff-release-1.9 signoff-release-1.9-1ghz signoff-release-1.9-two-units
hr-layouts: hr-layout hr1g-layout hrtu-layout

signoff-release-1.9:
	@status=0; \
	echo "Sign-off of release 1.9 at 900 MHz"; \
	$(MAKE) --no-print-directory signoff-hr DFT_BUILD=build/dft/host_read || status=1; \
	$(MAKE) --no-print-directory hr-source || status=1; \
	$(MAKE) --no-print-directory power-up-reset PU_RESET_RTL=$(HR_SRC)/rtl || status=1; \
	exit $$status

signoff-release-1.9-1ghz:
	@status=0; \
	echo "Sign-off of release 1.9 at 1 GHz"; \
	$(MAKE) --no-print-directory signoff-hr1g DFT_BUILD=build/dft/host_read_1ghz || status=1; \
	$(MAKE) --no-print-directory hr1g-reset-edge || status=1; \
	$(MAKE) --no-print-directory hr1g-unit-tests || status=1; \
	exit $$status

signoff-release-1.9-two-units:
	@status=0; \
	echo "Sign-off of release 1.9 at two units"; \
	$(MAKE) --no-print-directory signoff-hrtu DFT_BUILD=build/dft/host_read_two_units || status=1; \
	$(MAKE) --no-print-directory hrtu-reset-edge || status=1; \
	$(MAKE) --no-print-directory hrtu-unit-tests || status=1; \
	$(MAKE) --no-print-directory power-up-reset PU_RESET_RTL=$(hrtu_SRC)/rtl PU_RESET_UNITS=2 || status=1; \
	exit $$status

# Hand-off of the current release: release 1.9 at 900 MHz, at 1 GHz and at
# two units
.PHONY: handoff
handoff: handoff-hr handoff-hr1g handoff-hrtu
