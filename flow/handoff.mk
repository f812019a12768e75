# Hand-off of the finished layout for chip integration
# Included by the Makefile after flow/backend.mk, whose folders and corners it
# takes.

include tools/handoff.mk

HANDOFF := $(BUILD)/handoff
HANDOFF_DIR ?= $(HANDOFF)
HANDOFF_LOGS ?= $(BUILD)/logs
HANDOFF_VIEWS := ruhr_ime.gds ruhr_ime.lef $(foreach corner,$(VIEW_CORNERS),ruhr_ime_$(corner).lib) \
  ruhr_ime.v ruhr_ime.spef $(foreach mode,$(CLOCK_MODES),ruhr_ime_$(mode).sdc)
READBACKS := lef $(addprefix liberty_,$(VIEW_CORNERS)) netlist spef $(addprefix sdc_,$(CLOCK_MODES))
PIN_TABLE := pins/ruhr_ime_pin_table.csv
PIN_TABLE_TARGET := pin-table
PIN_TABLE_LAYOUT ?= $(FINAL)/ruhr_ime.def

.PHONY: handoff-base handoff-check pin-table pin-table-check

# Read the views back
# Each view is read in a session of its own. Every read-back runs, so that one
# failure does not hide the next, and the folder fails if any of them does.
readback_step = echo "Reading back $(1), log in $(HANDOFF_LOGS)/readback_$(1).log"; $(call run_readback,$(1),$(2)) > $(HANDOFF_LOGS)/readback_$(1).log 2>&1 && grep -q "^Read-back of $(1) passed" $(HANDOFF_LOGS)/readback_$(1).log && grep -h -E "^(LEF|Liberty [A-Z]+|Netlist|SPEF|SDC [a-z]+):" $(HANDOFF_LOGS)/readback_$(1).log || { tail -n 8 $(HANDOFF_LOGS)/readback_$(1).log; failed="$$failed $(1)"; };

define check_views
	@mkdir -p $(HANDOFF_LOGS)
	@echo "Reading back the views in $(1)"
	@failed=""; \
	for file in $(HANDOFF_VIEWS); do \
	  [ -s $(1)/$$file ] || { echo "FAIL: $(1)/$$file is missing or empty"; failed="$$failed $$file"; }; \
	done; \
	$(foreach view,$(READBACKS),$(call readback_step,$(view),$(1))) \
	echo "Reading back the GDS, log in $(HANDOFF_LOGS)/readback_gds.log"; \
	python3 scripts/check_gds.py $(1)/ruhr_ime.gds $(or $(2),$(FINAL))/layout_views.json > $(HANDOFF_LOGS)/readback_gds.log 2>&1 \
	  && grep -q "^Read-back of .* passed" $(HANDOFF_LOGS)/readback_gds.log && grep -h "^GDS:" $(HANDOFF_LOGS)/readback_gds.log \
	  || { tail -n 8 $(HANDOFF_LOGS)/readback_gds.log; failed="$$failed gds"; }; \
	if [ -n "$$failed" ]; then echo "Read-back of $(1) failed:$$failed"; exit 1; fi; \
	echo "Every view in $(1) reads back"
endef

handoff-check:
	$(call check_views,$(HANDOFF_DIR))

# Collect the views
# The folder is assembled beside the last hand-off and takes its place only
# once every view has read back. $(1) is the build folder of the layout, and
# $(2) the folder of the hand-off.
define assemble_handoff
	@rm -rf $(2).new
	@mkdir -p $(2).new $(HANDOFF_LOGS)
	cp $(1)/final/ruhr_ime.gds $(1)/final/ruhr_ime.v $(1)/final/ruhr_ime.spef $(1)/views/ruhr_ime.lef \
	  $(foreach corner,$(VIEW_CORNERS),$(1)/views/ruhr_ime_$(corner).lib) $(2).new/
	@for mode in $(CLOCK_MODES); do \
	  echo "Writing the $$mode constraints, log in $(HANDOFF_LOGS)/handoff_sdc_$$mode.log"; \
	  $(call run_handoff_sdc,$$mode,$(2).new/ruhr_ime_$$mode.sdc,$(1)) > $(HANDOFF_LOGS)/handoff_sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_LOGS)/handoff_sdc_$$mode.log; echo "$$mode constraints failed"; exit 1; }; \
	  tclsh scripts/check_sdc_text.tcl $(2).new/ruhr_ime_$$mode.sdc $(2).new || exit 1; \
	done
	$(call check_views,$(2).new,$(1)/final)
	cp $(PIN_TABLE) pins/south_pin_order.txt pins/north_pin_order.txt $(2).new/
	@cd $(2).new && sha256sum * > SHA256SUMS
	@rm -rf $(2) && mv $(2).new $(2)
	@echo "Hand-off views in $(2):"
	@ls -l $(2)
endef

# Release 1.0's views; make handoff builds the current release's
handoff-base: $(FINAL)/ruhr_ime.gds $(VIEWS)/ruhr_ime.lef pin-table-check
	$(call assemble_handoff,$(BUILD),$(HANDOFF))

# Write and check the pin table for the switch owner
# The committed table must match the pins of the layout. The pins are fixed
# from the pin stage on, so PIN_TABLE_LAYOUT may name the placed DEF.
pin-table: $(PIN_TABLE_LAYOUT)
	python3 scripts/pin_table.py $(PIN_TABLE_LAYOUT) $(PIN_TABLE)

# Each layout's table goes to a file of its own, since make signoff checks
# several layouts at once.
pin_table_written = $(BUILD)/pin_table/$(subst /,_,$(basename $(PIN_TABLE_LAYOUT))).csv
pin-table-check: $(PIN_TABLE_LAYOUT)
	@mkdir -p $(BUILD)/pin_table
	@python3 scripts/pin_table.py $(PIN_TABLE_LAYOUT) $(pin_table_written) --target $(PIN_TABLE_TARGET)
	@cmp -s $(pin_table_written) $(PIN_TABLE) \
	  || { diff -u $(PIN_TABLE) $(pin_table_written) | head -n 20 || true; \
	       echo "$(PIN_TABLE) differs from the pins of $(PIN_TABLE_LAYOUT): run make pin-table"; exit 1; }
	@echo "$(PIN_TABLE) matches the pins of $(PIN_TABLE_LAYOUT)"
