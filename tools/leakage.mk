# Tool command lines of the release 1.2 threshold swap
# Included by flow/leakage.mk, which holds the targets and their inputs.

# Threshold stages in laypnr, in the swap's build folder, on release 1.1's
# finished layout and OpenROAD's parasitics of it
run_leakage_stage = env FLOW_HOOKS=tools/hooks BUILD_DIR=$(LEAK_BUILD) BASE_LAYOUT=$(ECO_FINAL)/ruhr_ime.odb BASE_SPEF=$(LEAK_BUILD)/base/ruhr_ime.spef laypnr -exit -no_splash --no-guess --run-record $(LEAK_BUILD)/logs/$(1).record.json flow/$(1).tcl

# Threshold census of layout $(1) with parasitics $(2), to census $(3) and
# endpoint paths $(4)
run_leakage_census = env BUILD_DIR=$(LEAK_BUILD) CENSUS_LAYOUT=$(1) CENSUS_SPEF=$(2) CENSUS_FILE=$(3) CENSUS_PATHS=$(4) laypnr -exit -no_splash flow/vt_census.tcl

# Clock tree measurement of the swapped layout, one session for each mode and corner
run_leakage_clock_report = env BUILD_DIR=$(LEAK_BUILD) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_LAYOUT=$(LEAK_FINAL) laypnr -exit -no_splash scripts/clock_report.tcl

# Hand-off views of the swapped layout, a session for each corner, with the
# layout's leakage at the workload's port activity added to each Liberty view
run_leakage_view = env VIEW_LEAKAGE_VCD=$(LEAK_BUILD)/power/workload_ports.vcd VIEW_LEAKAGE_SCOPE=$(workload_scope) $(call run_view,$(1),$(LEAK_BUILD))

# Flow timing of layout folder $(3) in mode $(1) at corner $(2), with
# parasitics $(4) if given and further settings $(5) (NAME=VALUE ...)
run_layout_timing = env BUILD_DIR=$(LEAK_BUILD) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LAYOUT=$(3) $(if $(4),TIMING_SPEF=$(4)) $(5) laypnr -exit -no_splash scripts/layout_timing.tcl

# Workload run of release 1.1's patched RTL in poppy, with the slice's
# ports dumped to $(2), from file list $(1)
run_workload_sim = poppy sim -f $(1) --top workload_ports --seed 1 --threads 4 +test=workload +seed=1 +vcd=$(2)
workload_scope := workload_ports/bench/dut

# Flow power of layout folder $(1) with parasitics $(2) at corner $(3)
run_flow_power = env BUILD_DIR=$(LEAK_BUILD) POWER_LAYOUT=$(1) POWER_SPEF=$(2) POWER_CORNER=$(3) POWER_VCD=$(LEAK_BUILD)/power/workload_ports.vcd POWER_SCOPE=$(workload_scope) laypnr -exit -no_splash scripts/flow_power.tcl
