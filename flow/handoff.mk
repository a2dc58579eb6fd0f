.PHONY: final handoff

final: $(PORT)/6_final.gds $(TOP)/6_final.gds

# fill, final database and views, GDS; $(1) is the level, $(2) its build
# folder and $(3) the routed database there
define final_rules
$(BUILD)/$(2)/final.sha: FORCE
	$$(call checksum,flow/final.tcl flow/gds.py flow/platform.tcl flow/stage.tcl)

$(addprefix $(BUILD)/$(2)/6_final,.odb .def .v .lef .spef .gds) &: $(BUILD)/$(2)/$(3) $(BUILD)/$(2)/final.sha $(FINAL_INPUTS_$(2))
	$$(call timed,$(BUILD)/$(2),LEVEL=$(1) BUILD_DIR=$(BUILD)/$(2) $(LEVEL_ENV_$(2)) ROUTE_DB=$(BUILD)/$(2)/$(3) \
	  $(OPENROAD) $(BUILD)/$(2)/logs/6_final.log flow/final.tcl)
endef

FINAL_INPUTS_gmpd_top := $(PORT)/6_final.gds $(PORT)/abstract/gmpd_port.lef

$(foreach level,gmpd_port gmpd_top,$(eval $(call final_rules,$(level),$(level),5_eco.odb)))

# hand-off views
# Built under $(BUILD)/handoff from a build that 'make signoff' has finished:
# one folder per level, the checks' reports in checks/, the SDC generator's
# logs and reference constraints in work/. Each view depends on the files it
# is made from and on its generator, so make redoes only what changed. The
# run named in doc/handoff_run.txt goes into every header that can hold a
# comment (GDS cannot).
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN_FILE := doc/handoff_run.txt
HANDOFF_RUN := $(shell sed -n 's/^\.\. |run| replace:: *//p' $(HANDOFF_RUN_FILE))
HANDOFF_COMMIT := $(shell sed -n 's/^\.\. |commit| replace:: *//p' $(HANDOFF_RUN_FILE))
HANDOFF_NOTE := run $(HANDOFF_RUN) (flow of commit $(HANDOFF_COMMIT))
HANDOFF_MODES := func shift
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_SIGNOFF_REPORT = $(BUILD)/signoff/$(1)/report.json
SDC_HELPER := /opt/signoff/sdc.tcl
PARTITION_LIBERTY := $(addprefix $(PORT)/abstract/gmpd_port_,slow.lib typical.lib fast.lib)

HANDOFF_VIEWS_gmpd_port := $(addprefix $(HANDOFF)/gmpd_port/gmpd_port,.gds .lef _slow.lib _typical.lib _fast.lib .v \
  _all_corners.spef $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_VIEWS_gmpd_top := $(addprefix $(HANDOFF)/gmpd_top/gmpd_top,.gds .lef .v _all_corners.spef $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_REPORTS := $(HANDOFF)/hold_buffers.txt \
  $(foreach level,gmpd_port gmpd_top,$(HANDOFF_CHECKS)/$(level)_layout.txt \
    $(HANDOFF_MODES:%=$(HANDOFF_CHECKS)/$(level)_timing_%.txt))

handoff: $(HANDOFF_VIEWS_gmpd_port) $(HANDOFF_VIEWS_gmpd_top) $(HANDOFF_REPORTS) $(HANDOFF)/SHA256SUMS

HANDOFF_COPY := $(PYTHON_EXE) flow/handoff_view.py
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS) -log
HANDOFF_STA := sta -no_splash -exit -threads $(NUM_THREADS)
HANDOFF_COPY_INPUTS := flow/handoff_view.py $(HANDOFF_RUN_FILE)
SPEF_NOTE := One SPEF serves SS, TT and FF: the kit's rcx_patterns.rules hold a single RC model (DensityModel 0), and sign-off extracts the same parasitics for each corner.

# partition abstract
$(HANDOFF)/gmpd_port/gmpd_port.lef: $(PORT)/abstract/gmpd_port.lef $(HANDOFF_COPY_INPUTS)
	@mkdir -p $(@D)
	$(HANDOFF_COPY) $< $@ --origin gmpd_port/abstract/gmpd_port.lef --note "$(HANDOFF_NOTE)" \
	  --generator "flow/abstract.tcl (write_abstract_lef)"

$(HANDOFF)/gmpd_port/gmpd_port_%.lib: $(PORT)/abstract/gmpd_port_%.lib $(HANDOFF_COPY_INPUTS)
	@mkdir -p $(@D)
	$(HANDOFF_COPY) $< $@ --origin gmpd_port/abstract/gmpd_port_$*.lib --note "$(HANDOFF_NOTE)" \
	  --generator "flow/abstract.tcl (write_timing_model, $* corner, with gmpd_port/6_final.spef)"

$(HANDOFF)/gmpd_top/gmpd_top.lef: $(TOP)/6_final.lef $(HANDOFF_COPY_INPUTS)
	@mkdir -p $(@D)
	$(HANDOFF_COPY) $< $@ --origin gmpd_top/6_final.lef --note "$(HANDOFF_NOTE)" \
	  --generator "flow/final.tcl (write_abstract_lef)"

define handoff_rules
# $(1) is the level, $(2) the build folder and view folder of its layout
# GDS has no comment syntax and is copied as it is (doc/handoff.rst).
$(HANDOFF)/$(2)/$(1).gds: $(BUILD)/$(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(2)/$(1).v: $(BUILD)/$(2)/6_final.v $(HANDOFF_COPY_INPUTS)
	@mkdir -p $$(@D)
	$(HANDOFF_COPY) $$< $$@ --origin $(2)/6_final.v --note "$(HANDOFF_NOTE)" \
	  --generator "flow/final.tcl (write_verilog, without fill and tap cells)"

$(HANDOFF)/$(2)/$(1)_all_corners.spef: $(BUILD)/$(2)/6_final.spef $(HANDOFF_COPY_INPUTS)
	@mkdir -p $$(@D)
	$(HANDOFF_COPY) $$< $$@ --origin $(2)/6_final.spef --note "$(HANDOFF_NOTE)" \
	  --generator "flow/final.tcl (extract_parasitics)" --line "$(SPEF_NOTE)"

# One SDC a mode: written, then read back in a session of its own.
$(HANDOFF)/$(2)/$(1)_%.sdc: $(SDC_$(1)) flow/handoff_sdc.tcl flow/stage.tcl flow/platform.tcl $(SDC_HELPER) \
    $(BUILD)/$(2)/6_final.odb $(BUILD)/$(2)/6_final.spef $(HANDOFF_RUN_FILE) $(HANDOFF_SDC_INPUTS_$(1))
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(2) SDC_FILE=$(SDC_$(1)) MODE=$$* OUT=$$@ REFERENCE=$(HANDOFF_WORK)/$(2)_$$(@F).reference \
	  HANDOFF_NOTE="$(HANDOFF_NOTE)" STEP=write $(HANDOFF_OPENROAD) $(HANDOFF_WORK)/$(2)_$$(@F).write.log flow/handoff_sdc.tcl \
	  > /dev/null && grep '^handoff_sdc' $(HANDOFF_WORK)/$(2)_$$(@F).write.log
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(2) SDC_FILE=$(SDC_$(1)) MODE=$$* OUT=$$@ REFERENCE=$(HANDOFF_WORK)/$(2)_$$(@F).reference \
	  HANDOFF_NOTE="$(HANDOFF_NOTE)" STEP=verify $(HANDOFF_OPENROAD) $(HANDOFF_WORK)/$(2)_$$(@F).verify.log flow/handoff_sdc.tcl \
	  > /dev/null; status=$$$$?; grep -E '^(ERROR|handoff_sdc)' $(HANDOFF_WORK)/$(2)_$$(@F).verify.log; exit $$$$status

# The views read back: GDS and LEF against the die, and the port groups'
# slack of each mode timed in OpenSTA on the views.
$(HANDOFF_CHECKS)/$(2)_layout.txt: $(HANDOFF)/$(2)/$(1).gds $(HANDOFF)/$(2)/$(1).lef flow/handoff_check_layout.py \
    $(call HANDOFF_SIGNOFF_REPORT,$(2))
	@mkdir -p $$(@D)
	$(PYTHON_EXE) flow/handoff_check_layout.py $(1) $$(word 1,$$^) $$(word 2,$$^) $(call HANDOFF_SIGNOFF_REPORT,$(2)) > $$@.tmp \
	  && mv $$@.tmp $$@ && cat $$@ || { cat $$@.tmp; rm -f $$@.tmp; exit 1; }

$(HANDOFF_CHECKS)/$(2)_timing_%.txt: $(HANDOFF)/$(2)/$(1)_%.sdc $(HANDOFF)/$(2)/$(1).v $(HANDOFF)/$(2)/$(1)_all_corners.spef \
    $(HANDOFF_CHECK_INPUTS_$(1)) flow/handoff_check.tcl flow/platform.tcl $(SDC_HELPER)
	@mkdir -p $$(@D)
	LEVEL=$(1) MODE=$$* HANDOFF_DIR=$(HANDOFF)/$(2) PARTITION_DIR=$(HANDOFF)/gmpd_port \
	  $(HANDOFF_STA) flow/handoff_check.tcl > $$@.log 2>&1; status=$$$$?; \
	  grep -E '^(FIGURE|ERROR)' $$@.log > $$@.tmp; cat $$@.tmp; \
	  grep -q '^FIGURE port_slack' $$@.tmp && ! grep -q '^ERROR' $$@.tmp && [ $$$$status = 0 ] && mv $$@.tmp $$@ || { rm -f $$@.tmp; exit 1; }
endef

HANDOFF_SDC_INPUTS_gmpd_top := $(PARTITION_LIBERTY)
HANDOFF_CHECK_INPUTS_gmpd_top := $(addprefix $(HANDOFF)/gmpd_port/gmpd_port_,slow.lib fast.lib)

$(foreach level,gmpd_port gmpd_top,$(eval $(call handoff_rules,$(level),$(level))))

# hold-buffer area by class, level and instance, from the project's own check
# on the final netlists (those of the sign-off runs, byte for byte); $(1) is
# the report, $(2) the top's build folder
define hold_buffer_rules
$(1): scripts/hold_buffers.tcl scripts/flat_design.tcl flow/platform.tcl $(RTL_FILES) \
    $(PORT)/6_final.v $(BUILD)/$(2)/6_final.v $(HANDOFF_RUN_FILE)
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	SIGNOFF_CORNER=fast PORT_NETLIST=$(PORT)/6_final.v TOP_NETLIST=$(BUILD)/$(2)/6_final.v $(HANDOFF_STA) scripts/hold_buffers.tcl \
	  > $(HANDOFF_WORK)/$(2)_hold_buffers.log 2>&1; status=$$$$?; \
	  { echo "# hold_buffers.txt: generated by scripts/hold_buffers.tcl (make handoff) from gmpd_port/6_final.v and"; \
	    echo "# $(2)/6_final.v of the build folder, $(HANDOFF_NOTE). Do not edit."; \
	    grep -v '^Warning' $(HANDOFF_WORK)/$(2)_hold_buffers.log; } > $$@.tmp; cat $$@.tmp; \
	  grep -q '^VERDICT hold_buffers PASS' $$@.tmp && [ $$$$status = 0 ] && mv $$@.tmp $$@ || { rm -f $$@.tmp; exit 1; }
endef

$(eval $(call hold_buffer_rules,$(HANDOFF)/hold_buffers.txt,gmpd_top))

# checksums of the views, for the receiving side
$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS_gmpd_port) $(HANDOFF_VIEWS_gmpd_top) $(HANDOFF)/hold_buffers.txt
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS
