# Tool command lines of release 1.6's functional ECOs, and of release 1.9's
# Included by flow/power_up.mk, which holds the targets and their inputs. $(1)
# is the grade (pu at 900 MHz and pu1g at 1 GHz for release 1.6); each session
# takes the grade's settings from $($(1)_ENV).

# Synthesis of the release's RTL, with release 1.0's synthesis script
run_pu_synth = env $($(1)_ENV) gatesyn --no-guess --allow OUT-012 --run-record $($(1)_BUILD)/logs/synth.record.json tools/synth.tcl $($(1)_BUILD)/synth $($(1)_ROUND_UNITS) $($(1)_RTL_SOURCES)

# ECO stage $(2) in laypnr, on the base's finished layout, OpenROAD's
# parasitics of it and its scan chains, with new gates in RVT and no timing
# repair in the stage; a grade with a hand-mapped patch names it
run_pu_stage = env $($(1)_ENV) FLOW_HOOKS=tools/hooks BUILD_DIR=$($(1)_BUILD) BASE_LAYOUT=$($(1)_BASE_FINAL)/ruhr_ime.odb BASE_SPEF=$($(1)_BASE_FINAL)/ruhr_ime.spef \
  BASE_SCAN_CHAINS=$($(1)_BASE_CHAINS) BASE_KEPT_NAMES=$($(1)_BASE_KEPT_NAMES) HAND_PATCH=$($(1)_HAND_PATCH) HAND_NET_PREFIX=$($(1)_NET_PREFIX) \
  ECO_CELL_FLAVOUR=R ECO_REPAIR=0 laypnr -exit -no_splash --no-guess --run-record $($(1)_BUILD)/logs/$(2).record.json flow/$(2).tcl

# Clock tree measurement of the ECO layout in mode $(2) at corner $(3)
run_pu_clock_report = env $($(1)_ENV) $($(1)_CLOCK_ENV) BUILD_DIR=$($(1)_BUILD) CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_LAYOUT=$($(1)_FINAL) laypnr -exit -no_splash scripts/clock_report.tcl

# Flow timing of layout folder $(4) in mode $(2) at corner $(3), with
# further settings $(5) (NAME=VALUE ...)
run_pu_timing = env $($(1)_ENV) BUILD_DIR=$($(1)_BUILD) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_LAYOUT=$(4) $(5) laypnr -exit -no_splash scripts/layout_timing.tcl

# Workload run of the release's RTL at the grade's clock in poppy, with the
# slice's ports dumped to $(3), from file list $(2)
run_pu_workload_sim = poppy sim -f $(2) --top workload_ports --seed 1 --threads 4 +test=workload +seed=1 +period_ns=$($(1)_PERIOD_NS) +vcd=$(3)

# Flow power of layout folder $(2) with parasitics $(3) at corner $(4), on
# port activity $(5)
run_pu_flow_power = env $($(1)_ENV) BUILD_DIR=$($(1)_BUILD) POWER_LAYOUT=$(2) POWER_SPEF=$(3) POWER_CORNER=$(4) POWER_VCD=$(5) POWER_SCOPE=$(workload_scope) laypnr -exit -no_splash scripts/flow_power.tcl

# Threshold census of layout $(2) with parasitics $(3), to census $(4)
run_pu_census = env $($(1)_ENV) BUILD_DIR=$($(1)_BUILD) CENSUS_LAYOUT=$(2) CENSUS_SPEF=$(3) CENSUS_FILE=$(4) laypnr -exit -no_splash flow/vt_census.tcl

# Hand-off views at corner $(2), with the layout's leakage at the workload's
# port activity in each Liberty view
run_pu_view = env $($(1)_ENV) VIEW_LEAKAGE_VCD=$($(1)_BUILD)/power/workload_ports.vcd VIEW_LEAKAGE_SCOPE=$(workload_scope) $(call run_view,$(2),$($(1)_BUILD))

# Floorplan check and cell report of the final layout
run_pu_floorplan_check = env $($(1)_ENV) BUILD_DIR=$($(1)_FLOORPLAN_BUILD) PLACED_DEF=$($(1)_FINAL)/ruhr_ime.def laypnr -exit -no_splash scripts/check_floorplan.tcl
run_pu_cells_report = env $($(1)_ENV) BUILD_DIR=$($(1)_BUILD) CELLS_DEF=$($(1)_FINAL)/ruhr_ime.def CELLS_REPORT=final_cells.rpt laypnr -exit -no_splash flow/report_cells.tcl
