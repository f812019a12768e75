# Release 1.1: counter clear as an ECO on the release 1.0 layout
# Included by the Makefile after the back end. Release 1.0's sources stay
# untouched: the patches in eco/ apply to a copy in $(ECO_BUILD)/src.

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv rtl/*.vlt rtl/macros/*.sv tests/*.sv tests/*.f tests/unit/* tests/cases/* tests/scan/* tests/xprop/*))

.PHONY: eco-source

# Patched copy of the sources
$(ECO_BUILD)/stamps/source.sha: FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES),)

$(ECO_SRC)/applied.txt: $(ECO_BUILD)/stamps/source.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "Applying $$patch to $(ECO_SRC)"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch > /dev/null \
	    || { echo "$$patch does not apply to release 1.0's sources"; exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

eco-source: $(ECO_SRC)/applied.txt
