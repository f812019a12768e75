# Power-up reset check

PU_RESET_BUILD := build/power_up_check
PU_RESET_RTL ?= $(PU_SRC)/rtl
PU_RESET_UNITS ?= 1
PU_RESET_SEEDS ?= tests/power_up/seeds.txt
PU_RESET_CI_SEEDS ?= tests/power_up/ci_seeds.txt
PU_RESET_NETLIST_SEEDS ?= tests/power_up/seeds.txt
PU_RESET_JOBS ?= 4
PU_RESET_LAYOUT ?=

# Name a work folder after the design that it checks
pu_reset_work = $(PU_RESET_BUILD)/$(1)_$(subst /,_,$(patsubst build/%,%,$(2)))_units$(3)

# Make the copy of the sources that holds the RTL under check
pu_reset_source = $(if $(filter $(TU_SRC)/%,$(1)),$(TU_SRC)/applied.txt,$(if $(filter $(EDGE_SRC)/%,$(1)),$(EDGE_SRC)/applied.txt,$(if $(filter $(PU_SRC)/%,$(1)),$(PU_SRC)/applied.txt)))

# Write the corrected key memory model into this check's folder
# Each layout's run gets a folder of its own, since make signoff checks two
# layouts at once; the RTL runs follow one another in one job.
pu_reset_keys := $(PU_RESET_BUILD)/keys_$(if $(PU_RESET_LAYOUT),$(subst /,_,$(basename $(PU_RESET_LAYOUT))),rtl)
# The release jobs of make signoff pass DFT_BUILD on the command line for
# the scan checks, so these settings override it.
power-up-reset power-up-reset-ci power-up-reset-negative power-up-reset-ports-negative power-up-reset-netlist: override DFT_BUILD := $(pu_reset_keys)
power-up-reset power-up-reset-ci power-up-reset-negative power-up-reset-ports-negative power-up-reset-netlist: override dft_key_ram := $(pu_reset_keys)/models/fakeram_256x128.v

pu_reset_key_ram = $(dft_correct_key_ram) || { echo "power-up-reset: cannot correct the kit's key memory model"; echo "0 passed, 1 failed"; exit 1; }

.PHONY: power-up-reset power-up-reset-ci power-up-reset-negative power-up-reset-netlist

power-up-reset: $(call pu_reset_source,$(PU_RESET_RTL))
	@$(pu_reset_key_ram)
	@bash tests/power_up/run_power_up.sh --rtl $(PU_RESET_RTL) --units $(PU_RESET_UNITS) --key-ram $(dft_key_ram) \
	  --seeds $(PU_RESET_SEEDS) --jobs $(PU_RESET_JOBS) --work $(call pu_reset_work,rtl,$(PU_RESET_RTL),$(PU_RESET_UNITS))

power-up-reset-ci: $(PU_SRC)/applied.txt
	@$(pu_reset_key_ram)
	@bash tests/power_up/run_power_up.sh --rtl $(PU_SRC)/rtl --units 1 --key-ram $(dft_key_ram) \
	  --seeds $(PU_RESET_CI_SEEDS) --jobs $(PU_RESET_JOBS) --work $(PU_RESET_BUILD)/ci

# Release 1.3's RTL must fail
# Only a complete run with failing cases passes here, not one that could
# not judge every case.
power-up-reset-negative: $(EDGE_SRC)/applied.txt
	@$(pu_reset_key_ram)
	@status=0; bash tests/power_up/run_power_up.sh --rtl $(EDGE_SRC)/rtl --units 1 --key-ram $(dft_key_ram) \
	  --seeds $(PU_RESET_SEEDS) --jobs $(PU_RESET_JOBS) --work $(PU_RESET_BUILD)/negative > $(PU_RESET_BUILD)/negative.log 2>&1 || status=$$?; \
	grep -E '^power_up: [0-9]+ cases|^power_up: cannot' $(PU_RESET_BUILD)/negative.log || true; \
	closing=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(PU_RESET_BUILD)/negative.log | tail -n 1); \
	if [ $$status -eq 1 ] && [[ "$$closing" =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$$ ]] && [ -s $(PU_RESET_BUILD)/negative/failures.txt ]; then \
	  cp $(PU_RESET_BUILD)/negative/failures.txt $(PU_RESET_BUILD)/negative_failures.txt; \
	  cat $(PU_RESET_BUILD)/negative_failures.txt; \
	  echo "power-up-reset-negative: the check fails release 1.3 as it must ($$closing), cases in $(PU_RESET_BUILD)/negative_failures.txt"; \
	else \
	  tail -n 5 $(PU_RESET_BUILD)/negative.log; \
	  echo "power-up-reset-negative: FAIL, the check did not fail release 1.3 (exit $$status, '$${closing:-no closing line}')"; exit 1; \
	fi

# Release 1.1's RTL must fail on every ready
# Its readys fall one edge after E, so each of the six must show up among
# the failures; this shows that the check reaches every port.
pu_reset_ports := host_req_ready host_wdata_ready media_rdata_ready axil_awready axil_wready axil_arready
.PHONY: power-up-reset-ports-negative
power-up-reset-ports-negative: $(ECO_SRC)/applied.txt
	@$(pu_reset_key_ram)
	@status=0; bash tests/power_up/run_power_up.sh --rtl $(ECO_SRC)/rtl --units 1 --key-ram $(dft_key_ram) \
	  --seeds $(PU_RESET_SEEDS) --jobs $(PU_RESET_JOBS) --work $(PU_RESET_BUILD)/ports_negative > $(PU_RESET_BUILD)/ports_negative.log 2>&1 || status=$$?; \
	closing=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(PU_RESET_BUILD)/ports_negative.log | tail -n 1); \
	missing=; for port in $(pu_reset_ports); do \
	  count=$$(grep -c -E "faults=([^ ]*,)?$$port:" $(PU_RESET_BUILD)/ports_negative/failures.txt 2>/dev/null); \
	  echo "power-up-reset-ports-negative: $$port in $${count:-0} failing cases"; \
	  [ "$${count:-0}" -gt 0 ] || missing="$$missing $$port"; \
	done; \
	if [ $$status -eq 1 ] && [[ "$$closing" =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$$ ]] && [ -z "$$missing" ]; then \
	  echo "power-up-reset-ports-negative: the check fails release 1.1 on every ready as it must ($$closing)"; \
	else \
	  tail -n 5 $(PU_RESET_BUILD)/ports_negative.log; \
	  echo "power-up-reset-ports-negative: FAIL (exit $$status, '$${closing:-no closing line}', not seen:$${missing:- none})"; exit 1; \
	fi

# The netlist of a final layout
# The layout is read as it stands and never rebuilt from here.
power-up-reset-netlist:
	@test -n "$(PU_RESET_LAYOUT)" || { echo "power-up-reset-netlist: name the layout with PU_RESET_LAYOUT=FILE.odb"; echo "0 passed, 1 failed"; exit 1; }
	@test -f "$(PU_RESET_LAYOUT)" || { echo "power-up-reset-netlist: no layout $(PU_RESET_LAYOUT)"; echo "0 passed, 1 failed"; exit 1; }
	@$(pu_reset_key_ram)
	@work=$(call pu_reset_work,netlist,$(basename $(PU_RESET_LAYOUT)),$(PU_RESET_UNITS)); mkdir -p $$work.design; \
	tools/dft_sim.sh netlist $(PU_RESET_LAYOUT) $$work.design/ruhr_ime.v > $$work.design/netlist.log 2>&1 \
	  || { tail -n 5 $$work.design/netlist.log; echo "power-up-reset-netlist: no netlist from $(PU_RESET_LAYOUT)"; echo "0 passed, 1 failed"; exit 1; }; \
	$(call dft_rvt_copy,$$work.design/ruhr_ime.v,$$work.design/ruhr_ime_rvt.v) \
	  || { echo "power-up-reset-netlist: cannot copy the netlist"; echo "0 passed, 1 failed"; exit 1; }; \
	bash tests/power_up/run_power_up.sh --netlist $$work.design/ruhr_ime_rvt.v --macros rtl/macros --units $(PU_RESET_UNITS) \
	  --key-ram $(dft_key_ram) --seeds $(PU_RESET_NETLIST_SEEDS) --jobs $(PU_RESET_JOBS) --work $$work
