# Spare check and spare table of releases 1.7 to 1.9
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

# Releases 1.8 and 1.9: the spare check and the spare table of an ECO layout
# The ECOs rewire spares and move no cell, so release 1.7's record and chain
# file still describe the layout. The check reads the spare map of every ECO
# on the layout, each with the prefix of its nets. These targets never build
# the ECO layout.
TS_SPARE_DEF = $(TS_FINAL)/ruhr_ime.def
TS_USED_MAPS ?= eco/tag_status_spare_map.tsv
TS_NET_PREFIXES ?= eco18_
TS_SPARE_CHECK_REPORT = $(TS_BUILD)/reports/spare_check.txt
TS_SPARE_CHECK_WORK = $(TS_BUILD)/reports/spare_negative
TS_SPARE_TABLE ?= doc/spare_table_1_8.csv

ts_used_maps = $(foreach map,$(TS_USED_MAPS),--used-map $(map))
ts_spare_check = $(call spare_check,$(1)) $(ts_used_maps) $(foreach prefix,$(TS_NET_PREFIXES),--eco-net-prefix $(prefix))
ts_spare_table = python3 scripts/spare_table.py --def $(TS_SPARE_DEF) $(spare_layout_inputs) $(ts_used_maps) \
  --eco-layout "$(TS_LABEL)'s ECO layout" --target $(TS_TARGET)-spare-table

.PHONY: ts-spare-check ts-spare-check-negative ts-spare-table ts-spare-table-check

# Check the spares of the ECO layout against the map
ts-spare-check:
	@mkdir -p $(dir $(TS_SPARE_CHECK_REPORT))
	@$(call ts_spare_check,$(TS_SPARE_DEF)) 2>&1 | tee $(TS_SPARE_CHECK_REPORT)

# Check three faulty copies of the ECO layout
# Each copy must fail its own item. The pins and nets below are release 1.8's,
# and release 1.9 gives its own. The used spares (7) must catch an input of
# a used spare put back on its tie net and a free spare wired to a net outside
# the map, and the freed ties (8) a freed tie cell that drives a net of used
# inputs. The copies are deleted afterwards, even when one cannot be written.
TS_SPARE_NEGATIVE_RETIE ?= spare_g33_nand2_3/B
TS_SPARE_NEGATIVE_TIE ?= spare_g41_nor2_1 _024632_
TS_SPARE_NEGATIVE_MOVE ?= spare_g07_nand2_1/A net1251
ts_spare_copies := retied_input:7 tie_driver:8 unmapped_spare:7

ts-spare-check-negative:
	@mkdir -p $(TS_SPARE_CHECK_WORK)
	@work=$(TS_SPARE_CHECK_WORK); trap 'rm -f $$work/*.def' EXIT; \
	write_copy() { python3 scripts/spare_def_copy.py $(TS_SPARE_DEF) "$$@" --set $(SPARE_SET) --lef $(SPARE_LEFS); }; \
	write_copy $$work/retied_input.def --retie-pin $(TS_SPARE_NEGATIVE_RETIE); \
	write_copy $$work/tie_driver.def --tie-onto $(TS_SPARE_NEGATIVE_TIE); \
	write_copy $$work/unmapped_spare.def --move-pin $(TS_SPARE_NEGATIVE_MOVE); \
	failed=""; \
	for case in $(ts_spare_copies); do \
	  copy=$${case%:*}; item=$${case#*:}; log=$$work/$$copy.txt; \
	  echo "Checking the copy $$copy, log in $$log"; \
	  if $(call ts_spare_check,$$work/$$copy.def) > $$log 2>&1; then \
	    echo "FAIL: the check passes on $$copy"; failed="$$failed $$copy"; \
	  elif grep -q "^FAIL $$item\. " $$log; then \
	    awk -v item="$$item" '$$0 ~ "^FAIL " item "\\. " { shown = 1; print; next } shown && /^  / { print; next } { shown = 0 }' $$log; \
	    grep -h "^Spare check FAILED" $$log; \
	    echo "pass: $$copy fails item $$item as intended"; \
	  else \
	    tail -n 8 $$log; echo "FAIL: $$copy does not fail item $$item"; failed="$$failed $$copy"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(TS_TARGET)-spare-check-negative failed on:$$failed"; exit 1; fi; \
	echo "$(TS_TARGET)-spare-check-negative passed: the three copies fail as intended"

# Write the ECO layout's spare table and read it back
ts-spare-table:
	@mkdir -p $(dir $(TS_SPARE_TABLE))
	@$(ts_spare_table) --write $(TS_SPARE_TABLE)
	@$(ts_spare_table) --check $(TS_SPARE_TABLE)

ts-spare-table-check:
	@$(ts_spare_table) --check $(TS_SPARE_TABLE)
