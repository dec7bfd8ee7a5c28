# Revision 2.1: the patched sources
# rtl/, model/, tb/ and tests/unit/ stay those of release 2.0; the change of
# revision 2.1 stands in eco/revision_2_1.patch and is applied to a copy
# under build/eco/src, which the ECO levels' design files name.
ECO_SRC := build/eco/src
ECO_PATCH := eco/revision_2_1.patch
ECO_SOURCES := $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.svh tb/models/*.sv tests/unit/*.sv tests/unit/*.sh)

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/stamps/src: FORCE $(ECO_SOURCES) $(ECO_PATCH)
	$(call stamp,$@,$(filter-out FORCE,$^),)

$(ECO_SRC)/applied: $(ECO_SRC)/stamps/src
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/unit $(ECO_SRC)/tests/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@
