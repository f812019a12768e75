# Tool command lines of the back end
# Included by flow/backend.mk, which holds the targets and their inputs.

# Hand-off views: laypnr runs the views stage once for each corner, with the
# corner in its environment, so that no session holds two corners; $(2) names
# another build folder than the flow's
run_view = env FLOW_HOOKS=tools/hooks BUILD_DIR=$(or $(2),$(BUILD)) VIEW_CORNER=$(1) laypnr -exit -no_splash --no-guess --run-record $(or $(2),$(BUILD))/logs/views_$(1).record.json flow/views.tcl

# Clock tree measurement in laypnr, one session for each mode and corner of
# the layout in folder $(3)
run_clock_report = env BUILD_DIR=$(BUILD) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_LAYOUT=$(3) laypnr -exit -no_splash scripts/clock_report.tcl

# Floorplan check and cell report: laypnr reads the layouts as DEF
run_floorplan_check = env BUILD_DIR=$(BUILD) laypnr -exit -no_splash scripts/check_floorplan.tcl
run_cells_report = laypnr -exit -no_splash flow/report_cells.tcl
