# Tool command lines of the implementation flow

# Synthesis: gatesyn runs its Tcl script and stops at a dropped or guessed
# constraint or setting. OUT-012 stays a warning, since the clock-gate
# wrapper instantiates ICGx1, which the platform bars from mapping only.
synth_version := $(shell gatesyn --version 2>&1 | head -1)
run_synth = gatesyn --no-guess --allow OUT-012 --run-record $(BUILD)/logs/synth.record.json tools/synth.tcl $(BUILD)/synth $(ROUND_UNITS) $(RTL_SOURCES)

# Layout: laypnr runs each stage script and stops at a dropped or guessed
# constraint or setting; the hooks add laypnr's own end-of-stage checks
layout_version := $(shell laypnr -version 2>&1 | head -1)
run_layout = env FLOW_HOOKS=tools/hooks BUILD_DIR=$(BUILD) laypnr -exit -no_splash --no-guess --run-record $(BUILD)/logs/$(1).record.json flow/$(1).tcl

tool_versions := $(synth_version) $(layout_version)
