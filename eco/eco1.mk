# ECO 1: error counters saturate
# The patches in eco/ are applied to a copy of rtl/ and tb/ under the build
# folder. Release 1.0's sources and stage scripts are left as they are, so
# that the 1.0 database still builds and is the ECO's start.
ECO1 := $(BUILD)/eco1
ECO1_TOP := $(BUILD)/gmpd_top_eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv))
ECO1_RTL_FILES = $(ECO1)/rtl/gmpd_pkg.sv $(filter-out $(ECO1)/rtl/gmpd_pkg.sv,$(sort $(wildcard $(ECO1)/rtl/*.sv)))

.PHONY: eco1-sources eco1-synth eco1 eco1-final

eco1-sources: $(ECO1)/applied

$(ECO1)/sources.sha: FORCE
	$(call checksum,$(ECO1_COPIED) $(ECO1_PATCHES),$(ECO1_COPIED) $(ECO1_PATCHES))

$(ECO1)/applied: $(ECO1)/sources.sha
	rm -rf $(ECO1)/rtl $(ECO1)/tb
	mkdir -p $(ECO1)
	cp -r rtl tb $(ECO1)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cp $< $@
