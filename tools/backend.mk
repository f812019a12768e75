# Tool command lines of the back end
# Included by flow/backend.mk, which holds the targets and their inputs.

# Hand-off views: laypnr runs the views stage once for each corner, with the
# corner in its environment, so that no session holds two corners
run_view = env FLOW_HOOKS=tools/hooks BUILD_DIR=$(BUILD) VIEW_CORNER=$(1) laypnr -exit -no_splash --no-guess --run-record $(BUILD)/logs/views_$(1).record.json flow/views.tcl

# Clock tree measurement in laypnr, one session for each mode and corner of
# the layout in folder $(3)
run_clock_report = env BUILD_DIR=$(BUILD) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_LAYOUT=$(3) laypnr -exit -no_splash scripts/clock_report.tcl
