# Routing congestion around the spare groups of release 1.7
# Included by the Makefile after flow/spares.mk, whose folders it reads. The
# target reads the final DEF as it stands and never builds it, so run it once
# the threshold swap has written that DEF.

SPARE_CONGESTION_DEF ?= $(SPARE_FINAL)/ruhr_ime.def
SPARE_CONGESTION_RECORD ?= $(SPARE_LAYOUT)/spares.tsv
SPARE_CONGESTION_TILE_UM ?= 5
SPARE_CONGESTION_REPORT = $(SPARE_BUILD)/reports/spare_congestion.txt
SPARE_CONGESTION_IMAGE = $(SPARE_BUILD)/reports/spare_congestion.png
SPARE_CONGESTION_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SPARE_CONGESTION_LEFS = $(foreach flavour,R L SL,$(SPARE_CONGESTION_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach master,fakeram7_64x256 fakeram_256x128 fakeram7_128x64,$(SPARE_CONGESTION_LEF_DIR)/$(master).lef)

.PHONY: sp-congestion

# Measure the wiring around the spare groups
sp-congestion:
	@mkdir -p $(dir $(SPARE_CONGESTION_REPORT))
	@python3 scripts/spare_congestion.py --def $(SPARE_CONGESTION_DEF) --record $(SPARE_CONGESTION_RECORD) \
	  --tech-lef $(SPARE_CONGESTION_LEF_DIR)/asap7_tech_1x_201209.lef --lef $(SPARE_CONGESTION_LEFS) \
	  --tile $(SPARE_CONGESTION_TILE_UM) --report $(SPARE_CONGESTION_REPORT) --image $(SPARE_CONGESTION_IMAGE)
