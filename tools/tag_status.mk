# Tool command lines of release 1.8, and of release 1.9 at 900 MHz
# Included by flow/tag_status.mk, which holds the targets and their inputs.
# Every session reads the func SDC at 1111 ps.

ts_env = CLK_PERIOD_PS=$(TS_PERIOD_PS)

# Synthesis of the release's RTL, with release 1.0's synthesis script
run_ts_synth = env $(ts_env) gatesyn --no-guess --allow OUT-012 --run-record $(TS_BUILD)/logs/synth.record.json tools/synth.tcl $(TS_BUILD)/synth $(ROUND_UNITS) $(TS_RTL_SOURCES)

# Spare map of the patch on the base's final layout, written to $(1)
run_ts_map = env $(ts_env) SPARE_ECO_BASE=$(TS_BASE_FINAL)/ruhr_ime.odb SPARE_ECO_BASE_LABEL="$(TS_BASE_LABEL)" SPARE_ECO_TARGET=$(TS_TARGET)-map \
  SPARE_ECO_PATCH=$(TS_PATCH) SPARE_ECO_MAP=$(1) laypnr -exit -no_splash --no-guess flow/spare_eco_map.tcl

# The ECO stage on the base's final layout
run_ts_eco = env $(ts_env) FLOW_HOOKS=tools/hooks BUILD_DIR=$(TS_BUILD) SPARE_ECO_BASE=$(TS_BASE_FINAL)/ruhr_ime.odb SPARE_ECO_MAP=$(TS_MAP) \
  SPARE_ECO_LAYERS=$(TS_ECO_LAYERS) SPARE_ECO_NET_PREFIX=$(TS_NET_PREFIX) \
  laypnr -exit -no_splash --no-guess --run-record $(TS_BUILD)/logs/eco.record.json flow/spare_eco.tcl

# Clock tree measurement of layout folder $(3) in mode $(1) at corner $(2)
run_ts_clock_report = env $(ts_env) BUILD_DIR=$(TS_BUILD) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_LAYOUT=$(3) CLOCK_SINK_SLEW_LIMIT_PS=$(SPARE_CLOCK_SLEW_PS) laypnr -exit -no_splash scripts/clock_report.tcl

# Flow timing of layout folder $(3) in mode $(1) at corner $(2), with
# parasitics $(4) and further settings $(5)
run_ts_timing = env $(ts_env) BUILD_DIR=$(TS_BUILD) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LAYOUT=$(3) TIMING_SPEF=$(4) $(5) laypnr -exit -no_splash scripts/layout_timing.tcl

# Workload run of the release's RTL at 900 MHz in poppy, with the slice's
# ports dumped to $(2), from file list $(1)
run_ts_workload_sim = poppy sim -f $(1) --top workload_ports --seed 1 --threads 4 +test=workload +seed=1 +period_ns=1.111 +vcd=$(2)

# Flow power of layout folder $(1) with parasitics $(2) at corner $(3), on
# port activity $(4)
run_ts_flow_power = env $(ts_env) BUILD_DIR=$(TS_BUILD) POWER_LAYOUT=$(1) POWER_SPEF=$(2) POWER_CORNER=$(3) POWER_VCD=$(4) POWER_SCOPE=$(workload_scope) laypnr -exit -no_splash scripts/flow_power.tcl

# Threshold census of layout $(1) with parasitics $(2), to census $(3)
run_ts_census = env $(ts_env) BUILD_DIR=$(TS_BUILD) CENSUS_LAYOUT=$(1) CENSUS_SPEF=$(2) CENSUS_FILE=$(3) laypnr -exit -no_splash flow/vt_census.tcl

# Hand-off views at corner $(1), with the layout's leakage at the workload's
# port activity in each Liberty view
run_ts_view = env $(ts_env) VIEW_LEAKAGE_VCD=$(TS_VCD) VIEW_LEAKAGE_SCOPE=$(workload_scope) $(call run_view,$(1),$(TS_BUILD))

# Floorplan check and cell report of the final layout
run_ts_floorplan_check = env $(ts_env) BUILD_DIR=$(SPARE_LAYOUT) PLACED_DEF=$(TS_FINAL)/ruhr_ime.def laypnr -exit -no_splash scripts/check_floorplan.tcl
run_ts_cells_report = env $(ts_env) BUILD_DIR=$(TS_BUILD) CELLS_DEF=$(TS_FINAL)/ruhr_ime.def CELLS_REPORT=final_cells.rpt laypnr -exit -no_splash flow/report_cells.tcl
