# Layout pictures of release 1.8, and of release 1.9 at 900 MHz

TS_PICTURE_BUILD ?= $(TS_BUILD)/picture
TS_PICTURE := doc/images/layout_$(TS_NAME).png
TS_PICTURE_ZOOM := doc/images/layout_$(TS_NAME)_zoom.png
TS_PICTURE_NETS := $(TS_PICTURE_BUILD)/picture_nets.tsv

# The ECO's neighbourhood, in um
TS_PICTURE_WINDOW ?= 40,80,90,140

# Pictures above this size are refused
TS_PICTURE_BYTES := 409600

TS_PICTURE_MARKS = --mark-cells $(TS_MAP) --cell-rows gate --cells-label "Used spare" \
  --draw-nets $(TS_PICTURE_NETS) --nets-label "ECO net"

.PHONY: picture-ts

# Whole macro and the window, with the used spares and the ECO's routes
# The net list takes the ECO's own list without the freed tie nets, which
# have no wire, and adds any net of the ECO's prefix that the list leaves out.
picture-ts: $(TS_FINAL)/ruhr_ime.def $(TS_MAP) scripts/layout_picture.py
	@mkdir -p doc/images $(TS_PICTURE_BUILD)
	@test -s $(TS_BUILD)/reports/eco_nets.tsv || { echo "picture-$(TS_TARGET): no $(TS_BUILD)/reports/eco_nets.tsv, run make $(TS_TARGET)-eco"; exit 1; }
	@{ awk -F '\t' '$$2 != "tie net without load" { print $$1 }' $(TS_BUILD)/reports/eco_nets.tsv; \
	  awk '$$1 == "NETS" { inside = 1 } $$1 == "END" && $$2 == "NETS" { exit } inside && $$1 == "-" && $$2 ~ /^$(TS_NET_PREFIX)/ { print $$2 }' \
	    $(TS_FINAL)/ruhr_ime.def; } | awk '!seen[$$0]++' > $(TS_PICTURE_NETS)
	@grep -q '^$(TS_NET_PREFIX)' $(TS_PICTURE_NETS) || { echo "picture-$(TS_TARGET): no $(TS_NET_PREFIX)* net in $(TS_PICTURE_NETS)"; exit 1; }
	@echo "Listed $$(grep -c -v '^net$$' $(TS_PICTURE_NETS)) nets in $(TS_PICTURE_NETS)"
	python3 scripts/layout_picture.py $(TS_FINAL)/ruhr_ime.def $(TS_PICTURE) $(TS_PICTURE_MARKS) \
	  --report $(TS_PICTURE_BUILD)/picture_units.rpt > $(TS_PICTURE_BUILD)/picture.log 2>&1 \
	  || { tail -n 5 $(TS_PICTURE_BUILD)/picture.log; exit 1; }
	python3 scripts/layout_picture.py $(TS_FINAL)/ruhr_ime.def $(TS_PICTURE_ZOOM) $(TS_PICTURE_MARKS) \
	  --window $(TS_PICTURE_WINDOW) > $(TS_PICTURE_BUILD)/picture_zoom.log 2>&1 \
	  || { tail -n 5 $(TS_PICTURE_BUILD)/picture_zoom.log; exit 1; }
	@grep -h -E "^(Marked [0-9]+ cells|Drawn nets|Outside|Wrote)" $(TS_PICTURE_BUILD)/picture.log $(TS_PICTURE_BUILD)/picture_zoom.log
	@for picture in $(TS_PICTURE) $(TS_PICTURE_ZOOM); do \
	  size=$$(stat -c %s $$picture) || exit 1; \
	  [ $$size -le $(TS_PICTURE_BYTES) ] || { echo "picture-$(TS_TARGET): $$picture has $$size bytes, more than $(TS_PICTURE_BYTES)"; exit 1; }; \
	done
