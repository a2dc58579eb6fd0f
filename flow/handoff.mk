HANDOFF := $(BUILD)/handoff
HANDOFF_gmpd_port := $(addprefix $(HANDOFF)/gmpd_port/gmpd_port,.gds .lef .v .spef .sdc _slow.lib _typical.lib _fast.lib)
HANDOFF_gmpd_top := $(addprefix $(HANDOFF)/gmpd_top/gmpd_top,.gds .lef .v .spef .sdc)

.PHONY: final handoff

final: $(PORT)/6_final.gds $(TOP)/6_final.gds
handoff: $(HANDOFF_gmpd_port) $(HANDOFF_gmpd_top)

# fill, final database and views, GDS
define final_rules
$(BUILD)/$(1)/final.sha: FORCE
	$$(call checksum,flow/final.tcl flow/gds.py flow/platform.tcl flow/stage.tcl)

$(addprefix $(BUILD)/$(1)/6_final,.odb .def .v .lef .spef .gds) &: $(BUILD)/$(1)/5_eco.odb $(BUILD)/$(1)/final.sha $(FINAL_INPUTS_$(1))
	$$(call timed,$(BUILD)/$(1),LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) ROUTE_DB=$(BUILD)/$(1)/5_eco.odb \
	  $(OPENROAD) $(BUILD)/$(1)/logs/6_final.log flow/final.tcl)
endef

FINAL_INPUTS_gmpd_top := $(PORT)/6_final.gds $(PORT)/abstract/gmpd_port.lef

$(foreach level,gmpd_port gmpd_top,$(eval $(call final_rules,$(level))))

# hand-off views
define handoff_rules
$(HANDOFF)/$(1)/$(1).%: $(BUILD)/$(1)/6_final.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).sdc: $(SDC_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,gmpd_port gmpd_top,$(eval $(call handoff_rules,$(level))))

# timing views of the routed partition, one corner a session
$(HANDOFF)/gmpd_port/gmpd_port_%.lib: $(PORT)/abstract/gmpd_port_%.lib
	@mkdir -p $(@D)
	cp $< $@
