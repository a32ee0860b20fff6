# RELEASE 1.1: FUNCTIONAL ECO ON RELEASE 1.0'S LAYOUTS
# The committed RTL, model and testbench stay those of release 1.0, so that make still rebuilds it. The change is
# held as patches in eco/, applied here to a copy under build/, which the ECO's synthesis, layout stage and
# sign-off configurations read. LEVEL names the base level (wmv_asap7 or wmv_ihp); its ECO level is LEVEL_eco.

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv rtl/*/*.sv model/*.sv tb/*.sv))
ECO_LEVEL = $(LEVEL)_eco
ECO_LEVEL_DIR = build/$(ECO_LEVEL)
ECO_SYNTH_DIR = $(ECO_LEVEL_DIR)/synth
ECO_RTL = $(patsubst %,$(ECO_SRC)/%,$(RTL))

.PHONY: eco-src eco-synth

# PATCHED COPY
# Redone when the content of the committed sources or the patches changes. patch fails on any hunk that does
# not apply, and then no copy is left behind.
$(ECO_SRC).md5: FORCE
	$(call write_stamp,$(ECO_COPIED) $(ECO_PATCHES),eco)

$(ECO_SRC)/applied: $(ECO_SRC).md5 $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --batch < $$patch || { rm -rf $(ECO_SRC); exit 1; }; \
	done
	find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | { ! grep .; } || { rm -rf $(ECO_SRC); exit 1; }
	touch $@

eco-src: $(ECO_SRC)/applied

# SYNTHESIS OF THE PATCHED RTL
$(ECO_SYNTH_DIR)/synth.md5: $(ECO_SRC)/applied FORCE
	$(call write_stamp,$(ECO_RTL) $(SDC) tools/synth.tcl,$(LEVEL))

$(ECO_SYNTH_DIR)/wmv.v: $(ECO_SYNTH_DIR)/synth.md5
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(KIT),$(ECO_SYNTH_DIR),$(SDC),$(ECO_RTL))
	test -s $@

eco-synth: $(ECO_SYNTH_DIR)/wmv.v
