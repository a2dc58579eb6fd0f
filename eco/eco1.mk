# ECO 1: error counters saturate
# The patches in eco/ are applied to a copy of rtl/ and tb/ under the build
# folder. Release 1.0's sources and stage scripts are left as they are, so
# that the 1.0 database still builds and is the ECO's start.
ECO1 := $(BUILD)/eco1
ECO1_TOP := $(BUILD)/gmpd_top_eco1
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv))
ECO1_RTL_FILES := $(patsubst $(RTL_DIR)/%,$(ECO1)/rtl/%,$(RTL_FILES))

.PHONY: eco1-sources eco1-synth eco1 eco1-final

eco1-sources: $(ECO1)/applied

# $(1) is the folder of a patched copy of rtl/ and tb/, $(2) the patches
define patched_copy
$(1)/sources.sha: FORCE
	$$(call checksum,$(ECO1_COPIED) $(2),$(ECO1_COPIED) $(2))

$(1)/applied: $(1)/sources.sha
	rm -rf $(1)/rtl $(1)/tb
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	cp $$< $$@
endef

$(eval $(call patched_copy,$(ECO1),$(ECO1_PATCHES)))

# resynthesized patched RTL, for the equivalence check
$(ECO1_TOP)/synth.sha: $(ECO1)/applied FORCE
	$(call checksum,$(ECO1_RTL_FILES) flow/synth.tcl flow/platform.tcl $(ABC_SCRIPT),$(ECO1_RTL_FILES) $(CLOCK_PERIOD_PS))

$(ECO1_TOP)/1_synth.v: $(ECO1_TOP)/synth.sha
	$(call timed,$(ECO1_TOP),LEVEL=gmpd_top BUILD_DIR=$(@D) RTL_FILES="$(ECO1_RTL_FILES)" BLACK_BOXES="gmpd_port" \
	  ABC_SCRIPT=$(ABC_SCRIPT) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) $(YOSYS) $(@D)/logs/1_synth.log -c flow/synth.tcl)

eco1-synth: $(ECO1_TOP)/1_synth.v

# the change on release 1.0's routed top, then fill, views and GDS as for 1.0
$(ECO1_TOP)/eco.sha: FORCE
	$(call checksum,eco/eco1.tcl flow/extract.tcl flow/stage_report.tcl flow/platform.tcl flow/stage.tcl $(SDC_gmpd_top),$(SDC_gmpd_top))

$(ECO1_TOP)/5_eco1.odb: $(TOP)/6_final.odb $(TOP)/6_final.spef $(ECO1_TOP)/eco.sha
	$(call timed,$(ECO1_TOP),LEVEL=gmpd_top BUILD_DIR=$(ECO1_TOP) START_DB=$(TOP)/6_final.odb START_SPEF=$(TOP)/6_final.spef \
	  SDC_FILE=$(SDC_gmpd_top) $(OPENROAD) $(ECO1_TOP)/logs/5_eco1.log eco/eco1.tcl)

FINAL_INPUTS_gmpd_top_eco1 := $(FINAL_INPUTS_gmpd_top)
$(eval $(call final_rules,gmpd_top,gmpd_top_eco1,5_eco1.odb))

eco1: $(ECO1_TOP)/5_eco1.odb
eco1-final: $(ECO1_TOP)/6_final.gds

# sign-off of the ECO's top, beside the 1.0 top's
signoff-eco1: $(ECO1_TOP)/6_final.gds $(ECO1_TOP)/1_synth.v $(ECO1)/applied signoff-port
	$(call run_signoff,gmpd_top_eco1)

# The project's own checks on the ECO's top, with the partition as in 1.0.
# The partition's own scan simulation is not repeated.
ECO1_CHECK_REPORTS := $(CHECK_REPORTS)/eco1

own-checks-layout-eco1: $(PORT)/6_final.v $(ECO1_TOP)/6_final.v
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -k -j2 sims-reset-x sims-scan SIM_BUILD=$(BUILD)/sims/eco1 PORT_NETLIST=$(PORT)/6_final.v \
	  TOP_NETLIST=$(ECO1_TOP)/6_final.v 2>&1 | tee $(SIGNOFF_LOGS)/own_checks_layout_eco1.log

own-checks-eco1: signoff-eco1
	$(MAKE) -k -j2 flat-timing clock-tree level-area hold-buffers CHECK_REPORTS=$(ECO1_CHECK_REPORTS) \
	  FINAL_TOP_NETLIST=$(SIGNOFF_OUT)/gmpd_top_eco1/layout/final.v FINAL_TOP_PARASITICS=$(SIGNOFF_OUT)/gmpd_top_eco1/parasitics \
	  FINAL_TOP_DATABASE=$(ECO1_TOP)/6_final.odb RTL_DIR=$(ECO1)/rtl \
	  2>&1 | tee $(SIGNOFF_LOGS)/own_checks_eco1.log

# hand-off views of the ECO's top, beside 1.0's; the partition's are 1.0's
HANDOFF_ECO1 := $(HANDOFF)/gmpd_top_eco1
HANDOFF_VIEWS_gmpd_top_eco1 := $(addprefix $(HANDOFF_ECO1)/gmpd_top,.gds .lef .v _all_corners.spef $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_REPORTS_ECO1 := $(HANDOFF_ECO1)/hold_buffers.txt $(HANDOFF_CHECKS)/gmpd_top_eco1_layout.txt \
  $(HANDOFF_MODES:%=$(HANDOFF_CHECKS)/gmpd_top_eco1_timing_%.txt)

$(eval $(call handoff_rules,gmpd_top,gmpd_top_eco1))
$(eval $(call hold_buffer_rules,$(HANDOFF_ECO1)/hold_buffers.txt,gmpd_top_eco1))

$(HANDOFF_ECO1)/gmpd_top.lef: $(ECO1_TOP)/6_final.lef $(HANDOFF_COPY_INPUTS)
	@mkdir -p $(@D)
	$(HANDOFF_COPY) $< $@ --origin gmpd_top_eco1/6_final.lef --note "$(HANDOFF_NOTE)" \
	  --generator "flow/final.tcl (write_abstract_lef) on the database of eco/eco1.tcl"

handoff: $(HANDOFF_VIEWS_gmpd_top_eco1) $(HANDOFF_REPORTS_ECO1)
$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS_gmpd_top_eco1) $(HANDOFF_ECO1)/hold_buffers.txt
