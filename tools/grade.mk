# Tool command lines of the 1 GHz grade
# Included by flow/grade.mk, which holds the targets and their inputs. Every
# session reads the func SDC at the grade's period and the grade's settings.

grade_env = CLK_PERIOD_PS=$(GRADE_PERIOD_PS) GRADE_SETTINGS=$(GRADE_SETTINGS)

# Synthesis of release 1.3's patched RTL for the grade's period
run_grade_synth = env $(grade_env) gatesyn --no-guess --allow OUT-012 --run-record $(GRADE_LAYOUT)/logs/synth.record.json tools/synth.tcl $(GRADE_LAYOUT)/synth $(ROUND_UNITS) $(EDGE_RTL_SOURCES)

# Layout stages in laypnr, in the grade's layout folder
run_grade_stage = env $(grade_env) FLOW_HOOKS=tools/hooks BUILD_DIR=$(GRADE_LAYOUT) laypnr -exit -no_splash --no-guess --run-record $(GRADE_LAYOUT)/logs/$(1).record.json flow/$(1).tcl

# Release 1.2's threshold swap on the grade's routed layout, timed on
# OpenROAD's parasitics of it
run_grade_swap = env $(grade_env) FLOW_HOOKS=tools/hooks BUILD_DIR=$(GRADE_BUILD) BASE_LAYOUT=$(GRADE_LAYOUT)/final/ruhr_ime.odb BASE_SPEF=$(GRADE_BUILD)/base/ruhr_ime.spef laypnr -exit -no_splash --no-guess --run-record $(GRADE_BUILD)/logs/vt_swap.record.json flow/vt_swap.tcl

# Clock tree measurement of layout folder $(3), one session for each mode and corner
run_grade_clock_report = env $(grade_env) BUILD_DIR=$(GRADE_BUILD) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_LAYOUT=$(3) laypnr -exit -no_splash scripts/clock_report.tcl

# Flow timing of layout folder $(3) in mode $(1) at corner $(2), with parasitics $(4)
run_grade_timing = env $(grade_env) BUILD_DIR=$(GRADE_BUILD) TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_LAYOUT=$(3) TIMING_SPEF=$(4) laypnr -exit -no_splash scripts/layout_timing.tcl

# Threshold census of layout $(1) with parasitics $(2), to census $(3)
run_grade_census = env $(grade_env) BUILD_DIR=$(GRADE_BUILD) CENSUS_LAYOUT=$(1) CENSUS_SPEF=$(2) CENSUS_FILE=$(3) laypnr -exit -no_splash flow/vt_census.tcl

# Workload run of release 1.3's RTL at the grade's clock in poppy, with the
# slice's ports dumped to $(2), from file list $(1)
run_grade_workload_sim = poppy sim -f $(1) --top workload_ports --seed 1 --threads 4 +test=workload +seed=1 +period_ns=$(GRADE_PERIOD_NS) +vcd=$(2)

# Flow power of layout folder $(1) with parasitics $(2) at corner $(3)
run_grade_flow_power = env $(grade_env) BUILD_DIR=$(GRADE_BUILD) POWER_LAYOUT=$(1) POWER_SPEF=$(2) POWER_CORNER=$(3) POWER_VCD=$(GRADE_BUILD)/power/workload_ports.vcd POWER_SCOPE=$(workload_scope) laypnr -exit -no_splash scripts/flow_power.tcl

# Hand-off views of the grade, a session for each corner, with the layout's
# leakage at the workload's port activity in each Liberty view
run_grade_view = env $(grade_env) VIEW_LEAKAGE_VCD=$(GRADE_BUILD)/power/workload_ports.vcd VIEW_LEAKAGE_SCOPE=$(workload_scope) $(call run_view,$(1),$(GRADE_BUILD))

# Floorplan check and cell report of the grade
run_grade_floorplan_check = env $(grade_env) BUILD_DIR=$(GRADE_LAYOUT) laypnr -exit -no_splash scripts/check_floorplan.tcl
run_grade_cells_report = env $(grade_env) laypnr -exit -no_splash flow/report_cells.tcl
