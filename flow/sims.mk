SIM_BUILD ?= $(BUILD)/sims
PORT_NETLIST ?= $(BUILD)/gmpd_port/1_synth.v
TOP_NETLIST ?= $(BUILD)/gmpd_top/1_synth.v
PORT_CHAINS ?= $(BUILD)/gmpd_port/reports/scan_chains.txt
TOP_CHAINS ?= $(BUILD)/gmpd_top/reports/scan_chains.txt
SIM_TIMEOUT ?= 3600
PYTHON ?= python3

KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(foreach flavor,R L SL,$(SIM_BUILD)/cells/asap7_$(flavor).v)
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))
RESET_X := $(SIM_BUILD)/reset_x
SCAN_TOP := $(SIM_BUILD)/scan_top
SCAN_PORT := $(SIM_BUILD)/scan_port
SIM_FAULT := $(SIM_BUILD)/fault

IVERILOG := iverilog -g2012
VVP := timeout $(SIM_TIMEOUT) vvp -n

.PHONY: sims sims-reset-x sims-scan sims-scan-port sims-fault sims-reset-x-fault sims-scan-fault

sims: sims-reset-x sims-scan sims-scan-port

# The kit's models are copied once for each threshold flavour. Flip-flops and
# latches get 1 ps from clock to output, because with no delay at all a
# register behind a clock gate or a clock buffer takes the value that its
# neighbour launched on the same edge.
$(SIM_BUILD)/cells/asap7_%.v: $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(KIT_MODELS)/empty.v
	@mkdir -p $(@D)
	cat $^ | sed -E -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's|`timescale 1ns/10ps|`timescale 1ns/1ps|' \
	  -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.001) (\2, \3);/' > $@.new
	grep -q 'module SDFHx1_ASAP7_75t_$* ' $@.new
	grep -q 'buf #(0.001) (QN, int_fwire_IQN)' $@.new
	! grep -Eq '^\s*buf \(QN?, int_fwire_IQN?\)' $@.new
	mv $@.new $@

# Netlists and chain lists come from variables, so every run compiles afresh.
# Icarus prints a "sorry" note for each edge-sensitive ifnone path of the
# kit's models, whose specify blocks are not simulated. The notes are left out
# when a compile error is shown.
define compile
	@mkdir -p $(@D) $(SIM_BUILD)/logs
	start=$$(date +%s) && { $(IVERILOG) $(1) -o $@ $(filter-out FORCE,$^) > $(@D)/compile.log 2>&1 || { grep -v 'sorry: ifnone' $(@D)/compile.log; exit 1; }; } && \
	  echo "$(@:$(SIM_BUILD)/%=%) $$(( $$(date +%s) - start )) s" >> $(SIM_BUILD)/logs/stage_times.txt
endef

# reset from unknown state
$(RESET_X)/gmpd_reset_x_tb.vvp: $(CELL_MODELS) $(MACRO_MODELS) $(PORT_NETLIST) $(TOP_NETLIST) tb/gmpd_tb_clock.sv tb/gmpd_reset_x_tb.sv FORCE
	$(call compile,-s gmpd_reset_x_tb)

sims-reset-x: $(RESET_X)/gmpd_reset_x_tb.vvp
	$(call timed,$(SIM_BUILD),$(VVP) $< | tee $(RESET_X)/run.log)
	grep -qx 'RESET_X PASS' $(RESET_X)/run.log

# Each fault run leaves one reset high from time zero, and the run must stop on
# an unknown output of that reset's own domain.
RESET_X_FAULTS := apb:apb_ core:sw line0:line0_ line1:line1_ line2:line2_ line3:line3_

sims-reset-x-fault: $(RESET_X)/gmpd_reset_x_tb.vvp
	@mkdir -p $(SIM_FAULT)
	for fault in $(RESET_X_FAULTS); do \
	  reset=$${fault%%:*}; log=$(SIM_FAULT)/reset_x_$$reset.log; \
	  if $(VVP) $< +skip_reset=$$reset > $$log 2>&1; then \
	    cat $$log; echo "reset simulation passed with $${reset}_rst_n never asserted"; exit 1; fi; \
	  grep "^RESET_X FAIL: $${fault#*:}" $$log || { cat $$log; echo "reset simulation without $${reset}_rst_n did not name an output of its domain"; exit 1; }; \
	done

# scan shift, both levels linked
$(SCAN_TOP)/expect.txt: scripts/scan_expect.py $(PORT_CHAINS) $(PORT_NETLIST) $(TOP_CHAINS) $(TOP_NETLIST) FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_expect.py --port-chains $(PORT_CHAINS) --port-netlist $(PORT_NETLIST) \
	  --top-chains $(TOP_CHAINS) --top-netlist $(TOP_NETLIST) > $@

$(SCAN_TOP)/gmpd_scan_shift_tb.vvp: $(CELL_MODELS) $(MACRO_MODELS) $(PORT_NETLIST) $(TOP_NETLIST) tb/gmpd_scan_shift_tb.sv FORCE
	$(call compile,-s gmpd_scan_shift_tb)

sims-scan: $(SCAN_TOP)/gmpd_scan_shift_tb.vvp $(SCAN_TOP)/expect.txt
	$(call timed,$(SIM_BUILD),$(VVP) $< +expect=$(SCAN_TOP)/expect.txt | tee $(SCAN_TOP)/run.log)
	grep -qx 'SCAN PASS' $(SCAN_TOP)/run.log

# scan shift, partition alone
$(SCAN_PORT)/expect.txt: scripts/scan_expect.py $(PORT_CHAINS) $(PORT_NETLIST) FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_expect.py --port-chains $(PORT_CHAINS) --port-netlist $(PORT_NETLIST) > $@

$(SCAN_PORT)/gmpd_scan_shift_tb.vvp: $(CELL_MODELS) $(MACRO_MODELS) $(PORT_NETLIST) tb/gmpd_scan_shift_tb.sv FORCE
	$(call compile,-s gmpd_scan_shift_tb -D PARTITION_ONLY)

sims-scan-port: $(SCAN_PORT)/gmpd_scan_shift_tb.vvp $(SCAN_PORT)/expect.txt
	$(call timed,$(SIM_BUILD),$(VVP) $< +expect=$(SCAN_PORT)/expect.txt | tee $(SCAN_PORT)/run.log)
	grep -qx 'SCAN PASS' $(SCAN_PORT)/run.log

# The fault run drops the last flip-flop of partition chain 3 from the list,
# which shortens the expected top chain 3 by four.
sims-scan-fault: $(SCAN_TOP)/gmpd_scan_shift_tb.vvp
	@mkdir -p $(SIM_FAULT)
	awk '$$1 == 3 && ($$4 == "" || $$4 == "flop") { last = NR } { line[NR] = $$0 } \
	  END { for (n = 1; n <= NR; n++) if (n != last) print line[n] }' $(PORT_CHAINS) > $(SIM_FAULT)/port_scan_chains.txt
	test $$(wc -l < $(SIM_FAULT)/port_scan_chains.txt) -eq $$(( $$(wc -l < $(PORT_CHAINS)) - 1 ))
	$(PYTHON) scripts/scan_expect.py --port-chains $(SIM_FAULT)/port_scan_chains.txt --port-netlist $(PORT_NETLIST) \
	  --top-chains $(TOP_CHAINS) --top-netlist $(TOP_NETLIST) > $(SIM_FAULT)/scan_expect.txt
	if $(VVP) $< +expect=$(SIM_FAULT)/scan_expect.txt > $(SIM_FAULT)/scan.log 2>&1; then \
	  cat $(SIM_FAULT)/scan.log; echo "scan simulation passed with a flip-flop missing from the chain list"; exit 1; fi
	grep -E '^chain +3 .*FAIL' $(SIM_FAULT)/scan.log
	grep -qx 'SCAN FAIL' $(SIM_FAULT)/scan.log

sims-fault: sims-reset-x-fault sims-scan-fault
