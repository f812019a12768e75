# Tool command lines of the release 1.1 ECO
# Included by flow/eco.mk, which holds the targets and their inputs.

# Synthesis of the patched RTL, with release 1.0's synthesis script
run_eco_synth = gatesyn --no-guess --allow OUT-012 --run-record $(ECO_BUILD)/logs/synth.record.json tools/synth.tcl $(ECO_BUILD)/synth $(ROUND_UNITS) $(ECO_RTL_SOURCES)

# ECO stages in laypnr, in the ECO's build folder, on release 1.0's
# finished layout and scan chains. update_netlist, laypnr's own command,
# takes the patched netlist into the routed database.
run_eco_stage = env FLOW_HOOKS=tools/hooks BUILD_DIR=$(ECO_BUILD) BASE_LAYOUT=$(FINAL)/ruhr_ime.odb BASE_SCAN_CHAINS=$(BUILD)/scan_chains.txt laypnr -exit -no_splash --no-guess --run-record $(ECO_BUILD)/logs/$(1).record.json flow/$(1).tcl

# Clock tree measurement of the ECO layout, one session for each mode and corner
run_eco_clock_report = env BUILD_DIR=$(ECO_BUILD) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_LAYOUT=$(ECO_BUILD)/final laypnr -exit -no_splash scripts/clock_report.tcl
