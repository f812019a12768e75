# Spare check and spare table of release 1.7
# Included by the Makefile after flow/spares.mk, whose folders and spare set
# it reads. The targets read the layout as it stands and never build it, so
# run them once the threshold swap has written the final DEF.

SPARE_CHECK_DEF ?= $(SPARE_FINAL)/ruhr_ime.def
SPARE_CHECK_RECORD ?= $(SPARE_LAYOUT)/spares.tsv
SPARE_CHECK_CHAINS ?= $(SPARE_LAYOUT)/scan_chains.txt
SPARE_CHECK_REPORT := $(SPARE_BUILD)/reports/spare_check.txt
SPARE_CHECK_WORK := build/spare_check
SPARE_TABLE ?= doc/spare_table.csv
SPARE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARE_LEFS := $(foreach flavour,R L SL,$(SPARE_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(wildcard $(SPARE_LEF_DIR)/fakeram*.lef)

spare_layout_inputs = --set $(SPARE_SET) --record $(SPARE_CHECK_RECORD) --chains $(SPARE_CHECK_CHAINS) --lef $(SPARE_LEFS)
spare_check = python3 scripts/check_spares.py --def $(1) $(spare_layout_inputs) --settings flow/settings.tcl

.PHONY: spare-check spare-check-negative spare-table spare-table-check

# Check the spares of the final layout
spare-check:
	@mkdir -p $(dir $(SPARE_CHECK_REPORT))
	@$(call spare_check,$(SPARE_CHECK_DEF)) 2>&1 | tee $(SPARE_CHECK_REPORT)

# Check two faulty copies of the final layout
# Each copy must fail the check on its own item: the copy without group
# SPARE_NEGATIVE_GROUP on the type counts (2), the copy with
# SPARE_NEGATIVE_PIN off its tie net on the tied inputs (4). The copies are
# deleted afterwards, since each is as large as the final DEF.
SPARE_NEGATIVE_GROUP ?= g07
SPARE_NEGATIVE_PIN ?= spare_g07_nand2_1/B

spare-check-negative:
	@mkdir -p $(SPARE_CHECK_WORK)
	@python3 scripts/spare_def_copy.py $(SPARE_CHECK_DEF) $(SPARE_CHECK_WORK)/no_group.def \
	  --set $(SPARE_SET) --drop-group $(SPARE_NEGATIVE_GROUP)
	@python3 scripts/spare_def_copy.py $(SPARE_CHECK_DEF) $(SPARE_CHECK_WORK)/floating_input.def \
	  --set $(SPARE_SET) --float-pin $(SPARE_NEGATIVE_PIN)
	@failed=""; \
	for case in no_group:2 floating_input:4; do \
	  copy=$${case%:*}; item=$${case#*:}; log=$(SPARE_CHECK_WORK)/$$copy.txt; \
	  echo "Checking the copy $$copy, log in $$log"; \
	  if $(call spare_check,$(SPARE_CHECK_WORK)/$$copy.def) > $$log 2>&1; then \
	    echo "FAIL: the check passes on $$copy"; failed="$$failed $$copy"; \
	  elif grep -q "^FAIL $$item\. " $$log; then \
	    awk -v item="$$item" '$$0 ~ "^FAIL " item "\\. " { shown = 1; print; next } shown && /^  / { print; next } { shown = 0 }' $$log; \
	    grep -h "^Spare check FAILED" $$log; \
	    echo "pass: $$copy fails item $$item as intended"; \
	  else \
	    tail -n 8 $$log; echo "FAIL: $$copy does not fail item $$item"; failed="$$failed $$copy"; \
	  fi; \
	done; \
	rm -f $(SPARE_CHECK_WORK)/no_group.def $(SPARE_CHECK_WORK)/floating_input.def; \
	if [ -n "$$failed" ]; then echo "spare-check-negative failed on:$$failed"; exit 1; fi; \
	echo "spare-check-negative passed: both copies fail as intended"

# Write and read back the spare table
spare-table:
	@mkdir -p $(dir $(SPARE_TABLE))
	@python3 scripts/spare_table.py --def $(SPARE_CHECK_DEF) $(spare_layout_inputs) --write $(SPARE_TABLE)

spare-table-check:
	@python3 scripts/spare_table.py --def $(SPARE_CHECK_DEF) $(spare_layout_inputs) --check $(SPARE_TABLE)
