# Tool command lines of the hand-off
# Included by flow/handoff.mk, which holds the targets and their inputs.

# Constraints of mode $(1), written by laypnr to $(2) from the finished layout
# of build folder $(3), else the flow's; HANDOFF_ENV may set a grade's period
run_handoff_sdc = env $(HANDOFF_ENV) BUILD_DIR=$(or $(3),$(BUILD)) HANDOFF_MODE=$(1) HANDOFF_SDC=$(2) laypnr -exit -no_splash --no-guess flow/handoff_sdc.tcl

# Read-back $(1) of the views in folder $(2), in a fresh laypnr session that
# stops at any name or value that it would drop or guess.
# The timing models have two outputs without arcs, the constant response bits
# axil_bresp[0] and axil_rresp[0]. STA-9716 names the first and counts the
# rest, so only a count of exactly one more passes.
readback_liberty_allow := --allow "STA-9716:The same holds in 1 more place(s)."
run_readback = env $(HANDOFF_ENV) BUILD_DIR=$(BUILD) READBACK=$(1) HANDOFF_DIR=$(2) laypnr -exit -no_splash --no-guess $(if $(filter liberty_%,$(1)),$(readback_liberty_allow)) flow/readback.tcl
