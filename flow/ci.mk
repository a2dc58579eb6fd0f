BUILD ?= build
NUM_THREADS ?= 8
CI_OUT := $(BUILD)/ci
CHECK_FLOORPLAN := openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

.PHONY: ci ci-function ci-early ci-floorplan check-floorplan-port check-floorplan-top check-floorplan-fault

# Every step runs even after another has failed, so that one landing shows
# all of its misses.
ci:
	$(MAKE) -k ci-function ci-place ci-early ci-floorplan

# bench and coverage on the RTL, then mutants, then the ECO 1 bench on the
# patched copy, then the ten-tributary derivative's bench, coverage and mutants
ci-function:
	signoff run signoff/gmpd_port.toml --only lock,design -j $(NUM_THREADS) --out $(CI_OUT)/port_design
	signoff run signoff/gmpd_top.toml --only lock,design,bench,coverage -j $(NUM_THREADS) --out $(CI_OUT)/top_function
	signoff run signoff/gmpd_top.toml --only mutants -j $(NUM_THREADS) --out $(CI_OUT)/top_mutants
	$(MAKE) eco1-sources
	signoff run signoff/gmpd_top_eco1.toml --only lock,design,bench -j $(NUM_THREADS) --out $(CI_OUT)/eco1_function
	$(MAKE) t10-sources
	signoff run signoff/gmpd_port_t10.toml --only lock,design,bench -j $(NUM_THREADS) --out $(CI_OUT)/port_t10_function
	signoff run signoff/gmpd_top_t10.toml --only lock,design,bench,coverage -j $(NUM_THREADS) --out $(CI_OUT)/top_t10_function
	signoff run signoff/gmpd_top_t10.toml --only mutants -j $(NUM_THREADS) --out $(CI_OUT)/top_t10_mutants

# constraints and taps, on the placed partition and the synthesized top, and
# on the derivative's synthesized levels
ci-early: $(BUILD)/gmpd_port/4_place_global.odb $(BUILD)/gmpd_top/1_synth.v
	signoff run signoff/gmpd_port.toml --early $(BUILD)/gmpd_port/4_place_global.odb -j $(NUM_THREADS) --out $(CI_OUT)/port_early
	signoff run signoff/gmpd_top.toml --early $(BUILD)/gmpd_top/1_synth.v -j $(NUM_THREADS) --out $(CI_OUT)/top_early
	$(MAKE) t10-synth
	signoff run signoff/gmpd_port_t10.toml --early $(BUILD)/gmpd_port_t10/1_synth.v -j $(NUM_THREADS) --out $(CI_OUT)/port_t10_early
	signoff run signoff/gmpd_top_t10.toml --early $(BUILD)/gmpd_top_t10/1_synth.v -j $(NUM_THREADS) --out $(CI_OUT)/top_t10_early

ci-floorplan: check-floorplan-port check-floorplan-fault

check-floorplan-port: $(BUILD)/gmpd_port/4_place_global.odb
	@mkdir -p $(CI_OUT)
	LEVEL=gmpd_port DATABASE=$< $(CHECK_FLOORPLAN) > $(CI_OUT)/floorplan_gmpd_port.txt; \
	  status=$$?; cat $(CI_OUT)/floorplan_gmpd_port.txt; exit $$status

check-floorplan-top: $(BUILD)/gmpd_top/4_place.odb
	@mkdir -p $(CI_OUT)
	LEVEL=gmpd_top DATABASE=$< $(CHECK_FLOORPLAN) > $(CI_OUT)/floorplan_gmpd_top.txt; \
	  status=$$?; cat $(CI_OUT)/floorplan_gmpd_top.txt; exit $$status

# The check must fail on a copy of the placed partition whose first FIFO
# macro is mirrored.
check-floorplan-fault: $(BUILD)/gmpd_port/4_place_global.odb
	@mkdir -p $(CI_OUT)/fault
	printf '%s\n' 'read_db $<' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] getName] ne "fakeregfile_32x46"} continue' \
	  '  $$inst setPlacementStatus PLACED' \
	  '  $$inst setOrient MY' \
	  '  $$inst setPlacementStatus FIRM' \
	  '  break' \
	  '}' \
	  'write_db $(CI_OUT)/fault/4_place_global.odb' > $(CI_OUT)/fault/mirror_macro.tcl
	openroad -no_init -no_splash -exit -threads 1 $(CI_OUT)/fault/mirror_macro.tcl > $(CI_OUT)/fault/mirror_macro.log
	if LEVEL=gmpd_port DATABASE=$(CI_OUT)/fault/4_place_global.odb $(CHECK_FLOORPLAN) > $(CI_OUT)/fault/floorplan.txt; then \
	  echo "check_floorplan.tcl passed a mirrored FIFO macro"; exit 1; fi
	grep '^MISS orientation fakeregfile_32x46' $(CI_OUT)/fault/floorplan.txt
