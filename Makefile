SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

NUM_THREADS ?= 8
BUILD ?= build
RTL_DIR ?= rtl
SDC_gmpd_port ?= constraints/gmpd_port.sdc
SDC_gmpd_top ?= constraints/gmpd_top.sdc
ABC_SCRIPT ?= $(FLOW_HOME)/scripts/abc_area.script
CLOCK_PERIOD_PS ?= 954

RTL_FILES := $(RTL_DIR)/gmpd_pkg.sv $(filter-out $(RTL_DIR)/gmpd_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
PORT := $(BUILD)/gmpd_port
TOP := $(BUILD)/gmpd_top
ABSTRACT := $(PORT)/abstract/gmpd_port.lef $(addprefix $(PORT)/abstract/gmpd_port_,slow.lib typical.lib fast.lib)

PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME NUM_THREADS PYTHON_EXE

YOSYS := yosys -q -l
OPENROAD := openroad -no_init -no_splash -exit -log

.PHONY: all synth floorplan pdn place cts grt route eco ci-place abstract clean FORCE
all: place

synth: $(PORT)/1_synth.v $(TOP)/1_synth.v
floorplan: $(PORT)/2_floorplan.odb $(TOP)/2_floorplan.odb
pdn: $(PORT)/3_pdn.odb $(TOP)/3_pdn.odb
place: $(PORT)/4_place.odb $(TOP)/4_place.odb
cts: $(PORT)/5_cts.odb $(TOP)/5_cts.odb
grt: $(PORT)/5_grt.odb $(TOP)/5_grt.odb
route: $(PORT)/5_route.odb $(TOP)/5_route.odb
eco: $(PORT)/5_eco.odb $(TOP)/5_eco.odb
abstract: $(ABSTRACT)
ci-place: $(PORT)/4_place_global.odb

# A stamp holds the checksum of a stage's inputs and is rewritten only when
# the checksum changes, so that a touched but unchanged file rebuilds nothing.
define checksum
	@mkdir -p $(@D)
	@{ cat $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@mkdir -p $(1)/logs
	@start=$$(date +%s) && $(2) && echo "$(notdir $@) $$(( $$(date +%s) - start )) s" >> $(1)/logs/stage_times.txt
endef

# partition and top, per level: $(1) is the build folder, $(2) the module.
# LEVEL_ENV_$(1) names the folders of the partition and the top that the level
# reads, and the tributary count of a derivative. GRT_ENV_$(1) and ECO_ENV_$(1)
# hold settings of the global-route and post-route ECO stages alone.
define level_rules
$(BUILD)/$(1)/synth.sha: $(SOURCES_$(1)) FORCE
	$$(call checksum,$(RTL_FILES_$(1)) flow/synth.tcl flow/platform.tcl $(ABC_SCRIPT),$(RTL_FILES_$(1)) $(CLOCK_PERIOD_PS) $(LEVEL_ENV_$(1)))

$(BUILD)/$(1)/floorplan.sha: FORCE
	$$(call checksum,flow/floorplan.tcl flow/platform.tcl flow/stage.tcl,$(LEVEL_ENV_$(1)))

$(BUILD)/$(1)/pdn.sha: FORCE
	$$(call checksum,flow/pdn.tcl flow/platform.tcl flow/stage.tcl,$(LEVEL_ENV_$(1)))

$(BUILD)/$(1)/place_global.sha: FORCE
	$$(call checksum,flow/place.tcl flow/scan.tcl flow/checks.tcl flow/platform.tcl flow/stage.tcl $(SDC_$(2)),$(SDC_$(2)) $(LEVEL_ENV_$(1)))

$(BUILD)/$(1)/place.sha: FORCE
	$$(call checksum,flow/place.tcl flow/scan_stitch.tcl flow/report.tcl flow/layout_image.py flow/platform.tcl flow/stage.tcl $(SDC_$(2)),$(SDC_$(2)) $(LEVEL_ENV_$(1)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.sha
	$$(call timed,$(BUILD)/$(1),LEVEL=$(2) BUILD_DIR=$$(@D) $(LEVEL_ENV_$(1)) RTL_FILES="$(RTL_FILES_$(1))" BLACK_BOXES="$(BLACK_BOXES_$(2))" \
	  ABC_SCRIPT=$(ABC_SCRIPT) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) $(YOSYS) $$(@D)/logs/1_synth.log -c flow/synth.tcl)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/floorplan.sha $(FLOORPLAN_INPUTS_$(1))
	$$(call timed,$(BUILD)/$(1),LEVEL=$(2) BUILD_DIR=$$(@D) $(LEVEL_ENV_$(1)) $(OPENROAD) $$(@D)/logs/2_floorplan.log flow/floorplan.tcl)

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/pdn.sha
	$$(call timed,$(BUILD)/$(1),LEVEL=$(2) BUILD_DIR=$$(@D) $(LEVEL_ENV_$(1)) $(OPENROAD) $$(@D)/logs/3_pdn.log flow/pdn.tcl)

$(BUILD)/$(1)/4_place_global.odb: $(BUILD)/$(1)/3_pdn.odb $(BUILD)/$(1)/place_global.sha $(PLACE_INPUTS_$(1))
	$$(call timed,$(BUILD)/$(1),LEVEL=$(2) BUILD_DIR=$$(@D) $(LEVEL_ENV_$(1)) SDC_FILE=$(SDC_$(2)) PLACE_STEP=global $(OPENROAD) $$(@D)/logs/4_place_global.log flow/place.tcl)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place_global.odb $(BUILD)/$(1)/place.sha
	$$(call timed,$(BUILD)/$(1),LEVEL=$(2) BUILD_DIR=$$(@D) $(LEVEL_ENV_$(1)) SDC_FILE=$(SDC_$(2)) PLACE_STEP=detail $(OPENROAD) $$(@D)/logs/4_place.log flow/place.tcl)

$(BUILD)/$(1)/cts.sha: FORCE
	$$(call checksum,flow/cts.tcl flow/clock_balance.tcl flow/hold_delays.tcl flow/stage_report.tcl flow/platform.tcl flow/stage.tcl $(SDC_$(2)),$(SDC_$(2)) $(LEVEL_ENV_$(1)))

$(BUILD)/$(1)/grt.sha: FORCE
	$$(call checksum,flow/route.tcl flow/clock_pad.tcl flow/clock_balance.tcl flow/hold_delays.tcl flow/stage_report.tcl flow/platform.tcl flow/stage.tcl $(SDC_$(2)),$(SDC_$(2)) $(LEVEL_ENV_$(1)) $(GRT_ENV_$(1)))

$(BUILD)/$(1)/route.sha: FORCE
	$$(call checksum,flow/route.tcl flow/platform.tcl flow/stage.tcl,$(LEVEL_ENV_$(1)))

$(BUILD)/$(1)/eco.sha: FORCE
	$$(call checksum,flow/eco.tcl flow/clock_balance.tcl flow/hold_delays.tcl flow/extract.tcl flow/stage_report.tcl flow/platform.tcl flow/stage.tcl $(SDC_$(2)),$(SDC_$(2)) $(LEVEL_ENV_$(1)) $(ECO_ENV_$(1)))

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/cts.sha
	$$(call timed,$(BUILD)/$(1),LEVEL=$(2) BUILD_DIR=$$(@D) $(LEVEL_ENV_$(1)) SDC_FILE=$(SDC_$(2)) $(OPENROAD) $$(@D)/logs/5_cts.log flow/cts.tcl)

$(BUILD)/$(1)/5_grt.odb: $(BUILD)/$(1)/5_cts.odb $(BUILD)/$(1)/grt.sha
	$$(call timed,$(BUILD)/$(1),LEVEL=$(2) BUILD_DIR=$$(@D) $(LEVEL_ENV_$(1)) $(GRT_ENV_$(1)) SDC_FILE=$(SDC_$(2)) ROUTE_STEP=global $(OPENROAD) $$(@D)/logs/5_grt.log flow/route.tcl)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_grt.odb $(BUILD)/$(1)/route.sha
	$$(call timed,$(BUILD)/$(1),LEVEL=$(2) BUILD_DIR=$$(@D) $(LEVEL_ENV_$(1)) SDC_FILE=$(SDC_$(2)) ROUTE_STEP=detail $(OPENROAD) $$(@D)/logs/5_route.log flow/route.tcl)

$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/5_route.odb $(BUILD)/$(1)/eco.sha
	$$(call timed,$(BUILD)/$(1),LEVEL=$(2) BUILD_DIR=$$(@D) $(LEVEL_ENV_$(1)) $(ECO_ENV_$(1)) SDC_FILE=$(SDC_$(2)) $(OPENROAD) $$(@D)/logs/5_eco.log flow/eco.tcl)
endef

# partition views for the top, one session per corner; $(1) is the
# partition's build folder
define abstract_rules
$(BUILD)/$(1)/abstract.sha: FORCE
	$$(call checksum,flow/abstract.tcl flow/platform.tcl flow/stage.tcl $(SDC_gmpd_port),$(SDC_gmpd_port) $(LEVEL_ENV_$(1)))

$(BUILD)/$(1)/abstract/gmpd_port.lef: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/abstract.sha
	$$(call timed,$(BUILD)/$(1),LEVEL=gmpd_port BUILD_DIR=$(BUILD)/$(1) $(LEVEL_ENV_$(1)) SDC_FILE=$(SDC_gmpd_port) VIEW=lef $(OPENROAD) $(BUILD)/$(1)/logs/5_abstract_lef.log flow/abstract.tcl)

$(BUILD)/$(1)/abstract/gmpd_port_%.lib: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/abstract.sha
	$$(call timed,$(BUILD)/$(1),LEVEL=gmpd_port BUILD_DIR=$(BUILD)/$(1) $(LEVEL_ENV_$(1)) SDC_FILE=$(SDC_gmpd_port) VIEW=$$* $(OPENROAD) $(BUILD)/$(1)/logs/5_abstract_$$*.log flow/abstract.tcl)
endef

RTL_FILES_gmpd_port := $(RTL_FILES)
RTL_FILES_gmpd_top := $(RTL_FILES)
BLACK_BOXES_gmpd_top := gmpd_port
FLOORPLAN_INPUTS_gmpd_port := $(TOP)/1_synth.v
FLOORPLAN_INPUTS_gmpd_top := $(PORT)/abstract/gmpd_port.lef
PLACE_INPUTS_gmpd_top := $(ABSTRACT)

# The partition's core clock branches are balanced on routed wires from the
# latest branch down, at global route and again after routing.
GRT_ENV_gmpd_port := CLOCK_BRANCH_WINDOW=45
ECO_ENV_gmpd_port := CLOCK_BRANCH_WINDOW=45

$(eval $(call level_rules,gmpd_port,gmpd_port))
$(eval $(call level_rules,gmpd_top,gmpd_top))
$(eval $(call abstract_rules,gmpd_port))

clean:
	rm -rf $(PORT) $(TOP)

-include flow/ci.mk
include flow/sims.mk flow/handoff.mk flow/signoff.mk

# Whole sign-off: both levels of release 1.0, ECO 1's top and both levels of
# the derivative to GDS, the command on each partition and then on its top,
# the project's own checks and simulations, the comparison of release 1.x's
# netlists with run clean-6's, then the figures. Every
# step runs even after another has failed, and the target fails if any did.
# The top is built while the command runs on the partition, and the
# simulations, which read only the netlists, run beside the command on the
# top. A level's command run records its exit status and lets the top's run
# go on, since the top's 'levels' item reads the partition's report either way.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs
LAYOUT_CHECKS := sims sims-fault
OWN_CHECKS := flat-timing clock-tree level-area hold-buffers scripts-fault

# the command on signoff/$(1).toml, its log and its exit status
define run_signoff
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/$(1).toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/$(1) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; \
	  echo $$? > $(SIGNOFF_LOGS)/$(1).status
endef

.PHONY: signoff signoff-port signoff-top own-checks own-checks-layout figures

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	rm -f $(SIGNOFF_LOGS)/*.status
	$(MAKE) -k -j6 signoff-port signoff-top own-checks-layout own-checks \
	  signoff-eco1 own-checks-layout-eco1 own-checks-eco1 netlists-1x netlists-1x-fault \
	  signoff-port-t10 signoff-top-t10 own-checks-layout-t10 own-checks-t10; status=$$?; \
	  for level in gmpd_port gmpd_top gmpd_top_eco1 gmpd_port_t10 gmpd_top_t10; do \
	    code=$$(cat $(SIGNOFF_LOGS)/$$level.status 2>/dev/null || echo missing); \
	    echo "signoff run $$level: exit $$code"; [ "$$code" = 0 ] || status=1; \
	  done; \
	  $(MAKE) figures; exit $$status

signoff-port: $(PORT)/6_final.gds $(ABSTRACT)
	$(call run_signoff,gmpd_port)

signoff-top: $(TOP)/6_final.gds signoff-port
	$(call run_signoff,gmpd_top)

own-checks-layout: $(PORT)/6_final.v $(TOP)/6_final.v
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) -k -j3 $(LAYOUT_CHECKS) PORT_NETLIST=$(PORT)/6_final.v TOP_NETLIST=$(TOP)/6_final.v \
	  2>&1 | tee $(SIGNOFF_LOGS)/own_checks_layout.log

own-checks: signoff-top
	$(MAKE) -k -j2 $(OWN_CHECKS) PORT_NETLIST=$(PORT)/6_final.v TOP_NETLIST=$(TOP)/6_final.v \
	  2>&1 | tee $(SIGNOFF_LOGS)/own_checks.log

figures:
	$(PYTHON_EXE) scripts/figures.py $(SIGNOFF_OUT) $(CHECK_REPORTS) | tee $(SIGNOFF_OUT)/figures.txt

include eco/eco1.mk
include flow/t10.mk
