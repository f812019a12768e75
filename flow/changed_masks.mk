# Masks changed by a metal-only ECO: release 1.8 against release 1.7, or
# release 1.9 at 900 MHz against release 1.8
# Included by the Makefile after flow/tag_status.mk. Both GDS files are read
# as they stand and are not prerequisites, so that asking for the list never
# starts a layout stage. A missing file fails the run.

TS_FIRST_ECO_LAYER ?= M1
TS_MASKS_BEFORE = $(TS_BASE_FINAL)/ruhr_ime.gds
TS_MASKS_AFTER = $(TS_FINAL)/ruhr_ime.gds
TS_MASKS_REPORTS = $(TS_BUILD)/reports
TS_MASKS_WORK = $(TS_BUILD)/masks_negative
TS_MASKS_THREADS ?= 4

# Standard-cell instance of the top cell that the negative run moves, and
# the distance, one placement site
TS_MASKS_MOVE ?= spare_g07_nand2_1
TS_MASKS_MOVE_X ?= 0.054

changed_masks = python3 scripts/changed_masks.py $(1) $(2) --top ruhr_ime --threads $(TS_MASKS_THREADS) \
  --first-eco-layer $(TS_FIRST_ECO_LAYER) --csv $(3)

.PHONY: ts-masks ts-masks-negative

# Compare the base's GDS with the ECO layout's
ts-masks:
	@mkdir -p $(TS_MASKS_REPORTS)
	@rm -f $(TS_MASKS_REPORTS)/changed_masks.csv
	@status=0; \
	{ $(TIME) -o $(TS_MASKS_REPORTS)/changed_masks.time \
	  $(call changed_masks,$(TS_MASKS_BEFORE),$(TS_MASKS_AFTER),$(TS_MASKS_REPORTS)/changed_masks.csv) 2>&1 \
	  | tee $(TS_MASKS_REPORTS)/changed_masks.txt; } || status=$$?; \
	cat $(TS_MASKS_REPORTS)/changed_masks.time; \
	exit $$status

# Compare the base with a copy that has one cell moved
# The comparison must fail on base layers. The copy is deleted afterwards,
# since it is as large as the base's GDS.
ts-masks-negative:
	@mkdir -p $(TS_MASKS_WORK)
	@echo "Writing a copy of $(TS_MASKS_BEFORE) with $(TS_MASKS_MOVE) moved by $(TS_MASKS_MOVE_X) um"
	@python3 scripts/changed_masks.py $(TS_MASKS_BEFORE) $(TS_MASKS_WORK)/moved.gds --top ruhr_ime \
	  --move-instance $(TS_MASKS_MOVE) --move-x $(TS_MASKS_MOVE_X)
	@log=$(TS_MASKS_WORK)/moved.txt; status=0; \
	echo "Comparing $(TS_BASE_LABEL) with the moved copy, log in $$log"; \
	$(TIME) -o $(TS_MASKS_WORK)/moved.time \
	  $(call changed_masks,$(TS_MASKS_BEFORE),$(TS_MASKS_WORK)/moved.gds,$(TS_MASKS_WORK)/moved.csv) \
	  > $$log 2>&1 || status=$$?; \
	rm -f $(TS_MASKS_WORK)/moved.gds; \
	cat $(TS_MASKS_WORK)/moved.time; \
	if [ $$status -eq 0 ]; then \
	  tail -n 5 $$log; echo "FAIL: the comparison passes on the moved copy"; exit 1; \
	elif [ $$status -ne 1 ]; then \
	  tail -n 10 $$log; echo "FAIL: the comparison did not run on the moved copy (exit $$status)"; exit 1; \
	elif ! grep "^FAIL: base layer" $$log; then \
	  tail -n 10 $$log; echo "FAIL: the comparison fails but names no base layer"; exit 1; \
	fi; \
	grep "^Layers that differ" $$log; \
	echo "$(TS_TARGET)-masks-negative passed: the moved copy fails on base layers as intended"
