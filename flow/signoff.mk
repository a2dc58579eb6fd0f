BUILD ?= build
CHECK_REPORTS ?= $(BUILD)/reports
FINAL_PORT_DATABASE ?= $(BUILD)/gmpd_port/6_final.odb
FINAL_TOP_DATABASE ?= $(BUILD)/gmpd_top/6_final.odb
FINAL_PORT_NETLIST ?= $(BUILD)/signoff/gmpd_port/layout/final.v
FINAL_TOP_NETLIST ?= $(BUILD)/signoff/gmpd_top/layout/final.v
FINAL_PORT_PARASITICS ?= $(BUILD)/signoff/gmpd_port/parasitics
FINAL_TOP_PARASITICS ?= $(BUILD)/signoff/gmpd_top/parasitics
FLAT_UNROUTED ?= 0
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
REPORT_THREADS ?= 4

STA_REPORT := sta -no_splash -exit -threads $(REPORT_THREADS)
OPENROAD_REPORT := openroad -no_init -no_splash -exit -threads $(REPORT_THREADS)
FLAT_INPUTS = PORT_NETLIST=$(FINAL_PORT_NETLIST) TOP_NETLIST=$(FINAL_TOP_NETLIST) FLAT_UNROUTED=$(FLAT_UNROUTED)

.PHONY: flat-timing clock-tree level-area hold-buffers scripts-fault

# One session for each mode and corner. A session passes only with its
# verdict line, so a crash or an error before the verdict is a miss. The
# sign-off runs name their parasitics SS.spef and FF.spef.
define flat_sessions
	@mkdir -p $(CHECK_REPORTS)
	status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    report=$(CHECK_REPORTS)/$(1)_$${mode}_$${corner}.txt; \
	    rc=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	    SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$$corner $(FLAT_INPUTS) \
	      TOP_SPEF=$(FINAL_TOP_PARASITICS)/$$rc.spef PORT_SPEF=$(FINAL_PORT_PARASITICS)/$$rc.spef \
	      $(STA_REPORT) scripts/$(1).tcl > $$report 2>&1 || status=1; \
	    grep -E '^(NOTE|MISS|ERROR|FIGURE|VERDICT)' $$report; \
	    grep -q '^VERDICT $(1) .* PASS' $$report || status=1; \
	  done; \
	done; \
	exit $$status
endef

flat-timing:
	$(call flat_sessions,flat_timing)

clock-tree:
	$(call flat_sessions,clock_tree)

level-area:
	@mkdir -p $(CHECK_REPORTS)
	PORT_DATABASE=$(FINAL_PORT_DATABASE) TOP_DATABASE=$(FINAL_TOP_DATABASE) $(OPENROAD_REPORT) scripts/level_area.tcl \
	  > $(CHECK_REPORTS)/level_area.txt 2>&1; status=$$?; cat $(CHECK_REPORTS)/level_area.txt; \
	  grep -q '^VERDICT level_area PASS' $(CHECK_REPORTS)/level_area.txt && exit $$status; exit 1

# Cell area does not depend on the corner, so the fast Liberty serves.
hold-buffers:
	@mkdir -p $(CHECK_REPORTS)
	SIGNOFF_CORNER=fast $(FLAT_INPUTS) $(STA_REPORT) scripts/hold_buffers.tcl \
	  > $(CHECK_REPORTS)/hold_buffers.txt 2>&1; status=$$?; grep -v '^Warning' $(CHECK_REPORTS)/hold_buffers.txt; \
	  grep -q '^VERDICT hold_buffers PASS' $(CHECK_REPORTS)/hold_buffers.txt && exit $$status; exit 1

# Each script must fail once on a bad input, with the message that names it:
# flat timing on a missing SPEF, the clock trees against a 1 ps target, the
# area check on a database without a block and against a 1.5 to 1 outline,
# and the hold-buffer count on netlists whose hold cells have been renamed
# and swapped for plain buffers and on a partition netlist whose first
# hold_pin cell drives nothing.
FAULT_DIR := $(CHECK_REPORTS)/fault

scripts-fault:
	@mkdir -p $(FAULT_DIR)
	if SIGNOFF_MODE=func SIGNOFF_CORNER=slow PORT_NETLIST=$(FINAL_PORT_NETLIST) TOP_NETLIST=$(FINAL_TOP_NETLIST) FLAT_UNROUTED=0 \
	  TOP_SPEF=$(FAULT_DIR)/missing.spef PORT_SPEF=$(FINAL_PORT_PARASITICS)/SS.spef \
	  $(STA_REPORT) scripts/flat_timing.tcl > $(FAULT_DIR)/flat_timing.txt 2>&1; then \
	  echo "flat_timing.tcl passed without the top's SPEF"; exit 1; fi
	grep '^ERROR input: TOP_SPEF' $(FAULT_DIR)/flat_timing.txt
	if SIGNOFF_MODE=func SIGNOFF_CORNER=slow $(FLAT_INPUTS) \
	  TOP_SPEF=$(FINAL_TOP_PARASITICS)/SS.spef PORT_SPEF=$(FINAL_PORT_PARASITICS)/SS.spef CLOCK_LIMITS='core_clk {1 1}' \
	  $(STA_REPORT) scripts/clock_tree.tcl > $(FAULT_DIR)/clock_tree.txt 2>&1; then \
	  echo "clock_tree.tcl passed a 1 ps target"; exit 1; fi
	grep '^MISS core_clk insertion' $(FAULT_DIR)/clock_tree.txt
	printf '%s\n' 'odb::write_db [odb::dbDatabase_create] $(FAULT_DIR)/empty.odb' > $(FAULT_DIR)/empty.tcl
	$(OPENROAD_REPORT) $(FAULT_DIR)/empty.tcl > $(FAULT_DIR)/empty.log 2>&1
	if PORT_DATABASE=$(FAULT_DIR)/empty.odb TOP_DATABASE=$(FINAL_TOP_DATABASE) $(OPENROAD_REPORT) scripts/level_area.tcl \
	  > $(FAULT_DIR)/level_area.txt 2>&1; then \
	  echo "level_area.tcl passed an empty database"; exit 1; fi
	grep '^ERROR input: .* holds no block gmpd_port' $(FAULT_DIR)/level_area.txt
	if PORT_DATABASE=$(FINAL_PORT_DATABASE) TOP_DATABASE=$(FINAL_TOP_DATABASE) OUTLINE_RATIO=1.5 $(OPENROAD_REPORT) scripts/level_area.tcl \
	  > $(FAULT_DIR)/level_area_outline.txt 2>&1; then \
	  echo "level_area.tcl passed a 1.5 to 1 outline"; exit 1; fi
	grep '^MISS outline' $(FAULT_DIR)/level_area_outline.txt
	sed -E 's/\<hold(_pin)?([0-9]+)\>/delay\1\2/g; s/\<HB[0-9]xp67_ASAP7_75t_/BUFx2_ASAP7_75t_/g' $(FINAL_PORT_NETLIST) > $(FAULT_DIR)/gmpd_port.v
	sed -E 's/\<hold(_pin)?([0-9]+)\>/delay\1\2/g; s/\<HB[0-9]xp67_ASAP7_75t_/BUFx2_ASAP7_75t_/g' $(FINAL_TOP_NETLIST) > $(FAULT_DIR)/gmpd_top.v
	if SIGNOFF_CORNER=fast PORT_NETLIST=$(FAULT_DIR)/gmpd_port.v TOP_NETLIST=$(FAULT_DIR)/gmpd_top.v \
	  $(STA_REPORT) scripts/hold_buffers.tcl > $(FAULT_DIR)/hold_buffers.txt 2>&1; then \
	  echo "hold_buffers.tcl passed netlists without hold cells"; exit 1; fi
	grep '^ERROR hold cells' $(FAULT_DIR)/hold_buffers.txt
	sed -z -E 's/(\<hold_pin[0-9]+ \([^;]*\.Y\()[^)]*\)/\1)/' $(FINAL_PORT_NETLIST) > $(FAULT_DIR)/gmpd_port_open.v
	if cmp -s $(FINAL_PORT_NETLIST) $(FAULT_DIR)/gmpd_port_open.v; then \
	  echo "no hold_pin cell to disconnect in $(FINAL_PORT_NETLIST)"; exit 1; fi
	if SIGNOFF_CORNER=fast PORT_NETLIST=$(FAULT_DIR)/gmpd_port_open.v TOP_NETLIST=$(FINAL_TOP_NETLIST) \
	  $(STA_REPORT) scripts/hold_buffers.tcl > $(FAULT_DIR)/hold_buffers_open.txt 2>&1; then \
	  echo "hold_buffers.tcl passed a hold cell that reaches no endpoint"; exit 1; fi
	grep -E '^ERROR split: u_port[0-3]/hold_pin[0-9]+ .* reaches no endpoint' $(FAULT_DIR)/hold_buffers_open.txt
	grep '^VERDICT hold_buffers FAIL' $(FAULT_DIR)/hold_buffers_open.txt

# Release 1.0's and 1.1's netlists must stay those of the reference run
# while the derivative shares their sources. 'make netlists-1x-record RUN=NAME
# COMMIT=SHA' writes the reference from the build folder of the run that
# becomes it. The fault run changes one character of a copied netlist, and
# the comparison must name that file.
NETLISTS_1X := runs/clean-9-netlists.sha256
NETLISTS_1X_NAMES := $(addprefix gmpd_port/,1_synth.v 6_final.v) $(addprefix gmpd_top/,1_synth.v 6_final.v) \
  $(addprefix gmpd_top_eco1/,1_synth.v 6_final.v)
NETLISTS_1X_FILES := $(addprefix $(BUILD)/,$(NETLISTS_1X_NAMES))
NETLISTS_1X_FAULT := $(CHECK_REPORTS)/fault/netlists_1x

.PHONY: netlists-1x netlists-1x-fault netlists-1x-record

netlists-1x-record: $(NETLISTS_1X_FILES)
	test -n "$(RUN)" -a -n "$(COMMIT)"
	{ echo "# SHA-256 of release 1.0's and 1.1's netlists from run $(RUN) (commit $(COMMIT)), written by"; \
	  echo "# 'make netlists-1x-record' in that run's build folder; 'make netlists-1x' compares a build with them."; \
	  cd $(BUILD) && sha256sum $(NETLISTS_1X_NAMES); } > $(NETLISTS_1X)

netlists-1x: $(NETLISTS_1X_FILES)
	@mkdir -p $(CHECK_REPORTS)
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/$(NETLISTS_1X) 2>&1 | tee $(abspath $(CHECK_REPORTS))/netlists_1x.txt

netlists-1x-fault: $(NETLISTS_1X_FILES)
	rm -rf $(NETLISTS_1X_FAULT)
	mkdir -p $(NETLISTS_1X_FAULT)
	cd $(BUILD) && cp --parents $(NETLISTS_1X_FILES:$(BUILD)/%=%) $(abspath $(NETLISTS_1X_FAULT))/
	sed -i '0,/wire /s//wire  /' $(NETLISTS_1X_FAULT)/gmpd_top/6_final.v
	if (cd $(NETLISTS_1X_FAULT) && sha256sum --strict -c $(CURDIR)/$(NETLISTS_1X)) > $(NETLISTS_1X_FAULT)/check.txt 2>&1; then \
	  cat $(NETLISTS_1X_FAULT)/check.txt; echo "the comparison passed a changed netlist"; exit 1; fi
	grep -x 'gmpd_top/6_final.v: FAILED' $(NETLISTS_1X_FAULT)/check.txt
