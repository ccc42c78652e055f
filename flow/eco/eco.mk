# ============================================================================
# eco.mk
# Release 1.3 sources and functional ECO of both levels
# ============================================================================

ECO_BUILD   ?= build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The frozen RTL, bench, model and unit tests are copied and every patch is
# applied in name order. The copy is made again whenever a patch or a frozen
# source changes.
ECO_FROZEN_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv tests/unit/*/*.sv)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied.txt

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(ECO_FROZEN_SOURCES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/unit $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch \
	    || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	  echo "$$patch" >> $@.part; \
	done
	mv $@.part $@
