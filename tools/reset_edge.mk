# Tool command lines of release 1.3
# Included by flow/reset_edge.mk, which holds the targets and their inputs.

# Synthesis of release 1.3's patched RTL, with release 1.0's synthesis script
run_edge_synth = gatesyn --no-guess --allow OUT-012 --run-record $(EDGE_BUILD)/logs/synth.record.json tools/synth.tcl $(EDGE_BUILD)/synth $(ROUND_UNITS) $(EDGE_RTL_SOURCES)

# ECO stages in laypnr, in release 1.3's build folder, on release 1.2's
# finished layout, OpenROAD's parasitics of it and release 1.1's scan chains,
# with new gates in RVT and no timing repair in the stage
run_edge_stage = env FLOW_HOOKS=tools/hooks BUILD_DIR=$(EDGE_BUILD) BASE_LAYOUT=$(LEAK_FINAL)/ruhr_ime.odb BASE_SPEF=$(LEAK_FINAL)/ruhr_ime.spef \
  BASE_SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt ECO_CELL_FLAVOUR=R ECO_REPAIR=0 laypnr -exit -no_splash --no-guess --run-record $(EDGE_BUILD)/logs/$(1).record.json flow/$(1).tcl

# Clock tree measurement of release 1.3, one session for each mode and corner
run_edge_clock_report = env BUILD_DIR=$(EDGE_BUILD) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_LAYOUT=$(EDGE_FINAL) laypnr -exit -no_splash scripts/clock_report.tcl

# Flow timing of layout folder $(3) in mode $(1) at corner $(2), with
# further settings $(4) (NAME=VALUE ...)
run_edge_timing = env BUILD_DIR=$(EDGE_BUILD) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LAYOUT=$(3) $(4) laypnr -exit -no_splash scripts/layout_timing.tcl

# Hand-off views of release 1.3, a session for each corner, with the
# layout's leakage at the workload's port activity added to each Liberty view
run_edge_view = env VIEW_LEAKAGE_VCD=$(EDGE_BUILD)/power/workload_ports.vcd VIEW_LEAKAGE_SCOPE=$(workload_scope) $(call run_view,$(1),$(EDGE_BUILD))

# Workload run of release 1.3's patched RTL in poppy, with the slice's
# ports dumped to $(2), from file list $(1)
run_edge_workload_sim = poppy sim -f $(1) --top workload_ports --seed 1 --threads 4 +test=workload +seed=1 +vcd=$(2)

# Flow power of layout folder $(1) with parasitics $(2) at corner $(3), on
# port activity $(4)
run_edge_flow_power = env BUILD_DIR=$(EDGE_BUILD) POWER_LAYOUT=$(1) POWER_SPEF=$(2) POWER_CORNER=$(3) POWER_VCD=$(4) POWER_SCOPE=$(workload_scope) laypnr -exit -no_splash scripts/flow_power.tcl

# Release 1.2's swap stage with a cell moved, outside the release build:
# the hook folder $(1) holds the stage's hook with the fault added
run_swap_negative = env FLOW_HOOKS=$(1) BUILD_DIR=$(EDGE_BUILD)/swap_negative BASE_LAYOUT=$(ECO_FINAL)/ruhr_ime.odb BASE_SPEF=$(LEAK_BUILD)/base/ruhr_ime.spef laypnr -exit -no_splash --no-guess --run-record $(EDGE_BUILD)/swap_negative/logs/vt_swap.record.json flow/vt_swap.tcl

# Threshold census of layout $(1) with parasitics $(2), to census $(3)
run_edge_census = env BUILD_DIR=$(EDGE_BUILD) CENSUS_LAYOUT=$(1) CENSUS_SPEF=$(2) CENSUS_FILE=$(3) laypnr -exit -no_splash flow/vt_census.tcl
