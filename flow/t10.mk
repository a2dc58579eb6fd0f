# Derivative with ten tributaries (release 2.0)
# Both levels build from a copy of rtl/ and tb/ with ECO 1's patches applied,
# which gives release 1.1's saturating error counters, and with the package's
# tributary count set to ten. The stage scripts are release 1.x's; the
# folders and the count reach them through LEVEL_ENV.
T10 := $(BUILD)/t10
T10_PORT := $(BUILD)/gmpd_port_t10
T10_TOP := $(BUILD)/gmpd_top_t10
T10_ABSTRACT := $(T10_PORT)/abstract/gmpd_port.lef $(addprefix $(T10_PORT)/abstract/gmpd_port_,slow.lib typical.lib fast.lib)
T10_RTL_FILES := $(patsubst $(RTL_DIR)/%,$(T10)/rtl/%,$(RTL_FILES))
T10_ENV := GMPD_TRIBUTARIES=10 PARTITION_BUILD=$(T10_PORT) TOP_BUILD=$(T10_TOP)

# ECO 1's counter_saturation run maps slots past the last at ten, so the
# derivative's copy takes one more patch of that run.
$(eval $(call patched_copy,$(T10),$(ECO1_PATCHES) eco/t10_counter_saturation.patch))

LEVEL_ENV_gmpd_port_t10 := $(T10_ENV)
# clock branches balanced on routed wires, as in release 1.x's partition
GRT_ENV_gmpd_port_t10 := $(GRT_ENV_gmpd_port)
ECO_ENV_gmpd_port_t10 := $(ECO_ENV_gmpd_port)
# The top's grid drops the partitions' halo on their pin edges, so that its
# M5 straps reach the top region's outermost rails. Only the top reads it, so
# the partition's stamps stay as they are.
LEVEL_ENV_gmpd_top_t10 := $(T10_ENV) PARTITION_PIN_EDGE_HALO=0
SOURCES_gmpd_port_t10 := $(T10)/applied
SOURCES_gmpd_top_t10 := $(T10)/applied
RTL_FILES_gmpd_port_t10 := $(T10_RTL_FILES)
RTL_FILES_gmpd_top_t10 := $(T10_RTL_FILES)
FLOORPLAN_INPUTS_gmpd_port_t10 := $(T10_TOP)/1_synth.v
FLOORPLAN_INPUTS_gmpd_top_t10 := $(T10_PORT)/abstract/gmpd_port.lef
PLACE_INPUTS_gmpd_top_t10 := $(T10_ABSTRACT)
FINAL_INPUTS_gmpd_top_t10 := $(T10_PORT)/6_final.gds $(T10_PORT)/abstract/gmpd_port.lef

$(eval $(call level_rules,gmpd_port_t10,gmpd_port))
$(eval $(call level_rules,gmpd_top_t10,gmpd_top))
$(eval $(call abstract_rules,gmpd_port_t10))
$(eval $(call final_rules,gmpd_port,gmpd_port_t10,5_eco.odb))
$(eval $(call final_rules,gmpd_top,gmpd_top_t10,5_eco.odb))

.PHONY: t10-sources t10-synth t10-place t10-abstract t10-final

t10-sources: $(T10)/applied
t10-synth: $(T10_PORT)/1_synth.v $(T10_TOP)/1_synth.v
t10-place: $(T10_PORT)/4_place.odb $(T10_TOP)/4_place.odb
t10-abstract: $(T10_ABSTRACT)
t10-final: $(T10_PORT)/6_final.gds $(T10_TOP)/6_final.gds

# sign-off of both derivative levels, beside release 1.x's
T10_CHECK_REPORTS := $(CHECK_REPORTS)/t10

.PHONY: signoff-t10 signoff-port-t10 signoff-top-t10 own-checks-layout-t10 own-checks-t10

signoff-t10: signoff-port-t10 signoff-top-t10 own-checks-layout-t10 own-checks-t10

signoff-port-t10: $(T10_PORT)/6_final.gds $(T10_ABSTRACT) $(T10)/applied
	$(call run_signoff,gmpd_port_t10)

signoff-top-t10: $(T10_TOP)/6_final.gds $(T10)/applied signoff-port-t10
	$(call run_signoff,gmpd_top_t10)

# scan and reset simulations on the derivative's final netlists
own-checks-layout-t10: $(T10_PORT)/6_final.v $(T10_TOP)/6_final.v
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -k -j3 sims SIM_BUILD=$(BUILD)/sims/t10 PORT_NETLIST=$(T10_PORT)/6_final.v TOP_NETLIST=$(T10_TOP)/6_final.v \
	  PORT_CHAINS=$(T10_PORT)/reports/scan_chains.txt TOP_CHAINS=$(T10_TOP)/reports/scan_chains.txt \
	  2>&1 | tee $(SIGNOFF_LOGS)/own_checks_layout_t10.log

# flat timing, clock trees, level areas and hold buffers, read on the
# derivative's sign-off netlists and parasitics
own-checks-t10: signoff-top-t10
	GMPD_TRIBUTARIES=10 $(MAKE) -k -j2 flat-timing clock-tree level-area hold-buffers CHECK_REPORTS=$(T10_CHECK_REPORTS) \
	  FINAL_PORT_NETLIST=$(SIGNOFF_OUT)/gmpd_port_t10/layout/final.v FINAL_PORT_PARASITICS=$(SIGNOFF_OUT)/gmpd_port_t10/parasitics \
	  FINAL_TOP_NETLIST=$(SIGNOFF_OUT)/gmpd_top_t10/layout/final.v FINAL_TOP_PARASITICS=$(SIGNOFF_OUT)/gmpd_top_t10/parasitics \
	  FINAL_PORT_DATABASE=$(T10_PORT)/6_final.odb FINAL_TOP_DATABASE=$(T10_TOP)/6_final.odb RTL_DIR=$(T10)/rtl \
	  2>&1 | tee $(SIGNOFF_LOGS)/own_checks_t10.log
