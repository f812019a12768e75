# Tool command lines of release 1.7
# Included by flow/spares.mk, which holds the targets and their inputs. Every
# session reads the func SDC at 1111 ps, and the placement stage starts from
# the spare stage's database.

spare_env = CLK_PERIOD_PS=$(SPARE_PERIOD_PS) PLACE_INPUT=5_spares

# Synthesis of release 1.6's RTL, with release 1.0's synthesis script
run_spare_synth = env $(spare_env) gatesyn --no-guess --allow OUT-012 --run-record $(SPARE_LAYOUT)/logs/synth.record.json tools/synth.tcl $(SPARE_LAYOUT)/synth $(ROUND_UNITS) $(PU_RTL_SOURCES)

# Layout stages in laypnr, in release 1.7's layout folder
run_spare_stage = env $(spare_env) FLOW_HOOKS=tools/hooks BUILD_DIR=$(SPARE_LAYOUT) laypnr -exit -no_splash --no-guess --run-record $(SPARE_LAYOUT)/logs/$(1).record.json flow/$(1).tcl

# Release 1.2's threshold swap on the routed layout, timed on OpenROAD's
# parasitics of it
run_spare_swap = env $(spare_env) FLOW_HOOKS=tools/hooks BUILD_DIR=$(SPARE_BUILD) BASE_LAYOUT=$(SPARE_LAYOUT)/final/ruhr_ime.odb BASE_SPEF=$(SPARE_BUILD)/base/ruhr_ime.spef laypnr -exit -no_splash --no-guess --run-record $(SPARE_BUILD)/logs/vt_swap.record.json flow/vt_swap.tcl

# Clock tree measurement of layout folder $(3), one session for each mode and
# corner, with the plan's bound on the register and SRAM clock pins
run_spare_clock_report = env $(spare_env) BUILD_DIR=$(SPARE_BUILD) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_LAYOUT=$(3) CLOCK_SINK_SLEW_LIMIT_PS=$(SPARE_CLOCK_SLEW_PS) laypnr -exit -no_splash scripts/clock_report.tcl

# Flow timing of layout folder $(3) in mode $(1) at corner $(2), with parasitics $(4)
run_spare_timing = env $(spare_env) BUILD_DIR=$(SPARE_BUILD) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LAYOUT=$(3) TIMING_SPEF=$(4) laypnr -exit -no_splash scripts/layout_timing.tcl

# Threshold census of layout $(1) with parasitics $(2), to census $(3)
run_spare_census = env $(spare_env) BUILD_DIR=$(SPARE_BUILD) CENSUS_LAYOUT=$(1) CENSUS_SPEF=$(2) CENSUS_FILE=$(3) laypnr -exit -no_splash flow/vt_census.tcl

# Flow power of layout folder $(1) with parasitics $(2) at corner $(3), on
# release 1.6's workload at 900 MHz
run_spare_flow_power = env $(spare_env) BUILD_DIR=$(SPARE_BUILD) POWER_LAYOUT=$(1) POWER_SPEF=$(2) POWER_CORNER=$(3) POWER_VCD=$(SPARE_VCD) POWER_SCOPE=$(workload_scope) laypnr -exit -no_splash scripts/flow_power.tcl

# Hand-off views at corner $(1), with the layout's leakage at the workload's
# port activity in each Liberty view
run_spare_view = env $(spare_env) VIEW_LEAKAGE_VCD=$(SPARE_VCD) VIEW_LEAKAGE_SCOPE=$(workload_scope) $(call run_view,$(1),$(SPARE_BUILD))

# Floorplan check and cell report
run_spare_floorplan_check = env $(spare_env) BUILD_DIR=$(SPARE_LAYOUT) laypnr -exit -no_splash scripts/check_floorplan.tcl
run_spare_cells_report = env $(spare_env) laypnr -exit -no_splash flow/report_cells.tcl

# Metal-only rehearsal on the final layout's spares, written to a folder of its own
run_spare_eco_trial = env $(spare_env) FLOW_HOOKS=tools/hooks BUILD_DIR=$(SPARE_BUILD) TRIAL_LAYOUT=$(SPARE_FINAL)/ruhr_ime.odb laypnr -exit -no_splash --no-guess --run-record $(SPARE_BUILD)/logs/spare_eco_trial.record.json flow/spare_eco_trial.tcl
