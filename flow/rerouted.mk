# Nets rerouted by the release 1.6 ECOs
# Included by the Makefile after flow/power_up.mk, whose grades, base folders
# and final folders it reads.

.PHONY: pu-rerouted $(addprefix rerouted-,$(PU_GRADES))

# List one ECO's rerouted nets against its base
# The DEFs are read as they stand and are not prerequisites, so that asking
# for the lists never starts an ECO stage again. A missing DEF fails the run.
define rerouted_rules

rerouted-$(1):
	@mkdir -p $$($(1)_BUILD)/reports
	@rm -f $$($(1)_BUILD)/reports/rerouted_nets.txt
	@echo "Comparing the routing of $$($(1)_LABEL) with its base"
	@python3 scripts/rerouted_nets.py $$($(1)_BASE_FINAL)/ruhr_ime.def $$($(1)_FINAL)/ruhr_ime.def \
	  -o $$($(1)_BUILD)/reports/rerouted_nets.txt

endef

$(foreach grade,$(PU_GRADES),$(eval $(call rerouted_rules,$(grade))))

pu-rerouted: $(addprefix rerouted-,$(PU_GRADES))
