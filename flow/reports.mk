# Reports on the finished layout
# Included by the Makefile after flow/backend.mk, whose FINAL it uses.

.PHONY: added-cells

# Cells added after placement, by class
added-cells: $(BUILD)/6_place.odb $(FINAL)/ruhr_ime.def
	$(call layout_stage,added_cells)
	@cat $(BUILD)/reports/added_cells.rpt
