# Tool command lines of the two-unit derivative
# Included by flow/two_units.mk, which holds the targets and their inputs.
# Every layout session reads the derivative's settings file last; the func
# SDC stays at the 900 MHz period.

two_units_env = GRADE_SETTINGS=$(TU_SETTINGS)

# Synthesis of the derivative's RTL, with two round units per direction; the
# derivative's settings hold layout choices only, so synthesis reads none
run_tu_synth = gatesyn --no-guess --allow OUT-012 --run-record $(TU_LAYOUT)/logs/synth.record.json tools/synth.tcl $(TU_LAYOUT)/synth $(TU_ROUND_UNITS) $(TU_RTL_SOURCES)

# Layout stages in laypnr, in the derivative's layout folder
run_tu_stage = env $(two_units_env) FLOW_HOOKS=tools/hooks BUILD_DIR=$(TU_LAYOUT) laypnr -exit -no_splash --no-guess --run-record $(TU_LAYOUT)/logs/$(1).record.json flow/$(1).tcl

# Hold repair of the routed layout, timed on OpenROAD's parasitics of it
run_tu_hold_eco = env $(two_units_env) FLOW_HOOKS=tools/hooks BUILD_DIR=$(TU_HOLD) BASE_LAYOUT=$(TU_LAYOUT)/final/ruhr_ime.odb BASE_SPEF=$(TU_BUILD)/base/ruhr_ime.spef laypnr -exit -no_splash --no-guess --run-record $(TU_BUILD)/logs/hold_eco.record.json flow/hold_eco.tcl

# Release 1.2's threshold swap on the derivative's repaired layout, timed on
# OpenROAD's parasitics of it
run_tu_swap = env $(two_units_env) FLOW_HOOKS=tools/hooks BUILD_DIR=$(TU_BUILD) BASE_LAYOUT=$(TU_HOLD)/final/ruhr_ime.odb BASE_SPEF=$(TU_BASE_SPEF) laypnr -exit -no_splash --no-guess --run-record $(TU_BUILD)/logs/vt_swap.record.json flow/vt_swap.tcl

# Clock tree measurement of layout folder $(3), one session for each mode and
# corner, failing above the plan's slew at the register and SRAM clock pins
run_tu_clock_report = env $(two_units_env) CLOCK_SINK_SLEW_LIMIT_PS=$(TU_SINK_SLEW_PS) BUILD_DIR=$(TU_BUILD) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_LAYOUT=$(3) laypnr -exit -no_splash scripts/clock_report.tcl

# Flow timing of layout folder $(3) in mode $(1) at corner $(2), with parasitics $(4)
run_tu_timing = env $(two_units_env) BUILD_DIR=$(TU_BUILD) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LAYOUT=$(3) TIMING_SPEF=$(4) laypnr -exit -no_splash scripts/layout_timing.tcl

# Threshold census of layout $(1) with parasitics $(2), to census $(3)
run_tu_census = env $(two_units_env) BUILD_DIR=$(TU_BUILD) CENSUS_LAYOUT=$(1) CENSUS_SPEF=$(2) CENSUS_FILE=$(3) laypnr -exit -no_splash flow/vt_census.tcl

# Workload run of the derivative's RTL in poppy, with the slice's ports
# dumped to $(2), from file list $(1)
run_tu_workload_sim = poppy sim -f $(1) --top workload_ports --seed 1 --threads 4 +test=workload +seed=1 +vcd=$(2)

# Flow power of layout folder $(1) with parasitics $(2) at corner $(3)
run_tu_flow_power = env $(two_units_env) BUILD_DIR=$(TU_BUILD) POWER_LAYOUT=$(1) POWER_SPEF=$(2) POWER_CORNER=$(3) POWER_VCD=$(TU_BUILD)/power/workload_ports.vcd POWER_SCOPE=$(workload_scope) laypnr -exit -no_splash scripts/flow_power.tcl

# Hand-off views of the derivative, a session for each corner, with the
# layout's leakage at the workload's port activity in each Liberty view
run_tu_view = env $(two_units_env) VIEW_LEAKAGE_VCD=$(TU_BUILD)/power/workload_ports.vcd VIEW_LEAKAGE_SCOPE=$(workload_scope) $(call run_view,$(1),$(TU_BUILD))

# Floorplan check and cell report of the derivative
run_tu_floorplan_check = env $(two_units_env) BUILD_DIR=$(TU_LAYOUT) laypnr -exit -no_splash scripts/check_floorplan.tcl
run_tu_cells_report = env $(two_units_env) laypnr -exit -no_splash flow/report_cells.tcl
