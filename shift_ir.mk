# Static IR drop in the scan shift workload

SHIFT_IR_DIR := build/shift_ir

SHIFT_IR_THREADS ?= $(SIDE_THREADS)

# The final layout, its netlist and its chain description
SHIFT_IR_STAGE ?= $(BUILD)/final
SHIFT_IR_DATABASE ?= $(SHIFT_IR_STAGE)/$(DESIGN).odb
SHIFT_IR_NETLIST ?= $(SHIFT_IR_STAGE)/$(DESIGN).v
SHIFT_IR_CHAINS ?= $(SHIFT_IR_STAGE)/chains.txt

# The specification's limit, from the sign-off limits
SHIFT_IR_LIMIT := $(shell awk -F= '/^ir_drop_pct/ { gsub(/[ \t]/, "", $$2); print $$2 }' signoff/$(DESIGN).limits.toml)

SHIFT_IR_ACTIVITY := $(SHIFT_IR_DIR)/activity

# Analyze database $(1) with dump $(2) into folder $(3)
shift_ir_analyze = rm -rf $(3) && mkdir -p $(3) && \
    read begin end < $(SHIFT_IR_ACTIVITY)/window.txt && \
    start=$$(date +%s) && \
    THREADS=$(SHIFT_IR_THREADS) FLOW_INPUT=$(abspath $(1)) FLOW_OUTPUT=$(abspath $(3)) SHIFT_IR_VCD=$(abspath $(2)) \
        SHIFT_IR_BEGIN_PS=$$begin SHIFT_IR_END_PS=$$end \
        $(PNR) flow/shift_ir.tcl 2>&1 | tee $(3)/shift_ir.log | grep --line-buffered '^shift-ir:' && \
    echo "shift-ir: analysis took $$(( $$(date +%s) - start )) s"

.PHONY: shift-ir-activity shift-ir test-shift-ir

# Scan shift simulation of the final netlist with its nets dumped over both loads
shift-ir-activity: final
	rm -rf $(SHIFT_IR_ACTIVITY) && mkdir -p $(SHIFT_IR_ACTIVITY)
	python3 tests/scan/gen_chains.py $(SHIFT_IR_CHAINS) $(SHIFT_IR_ACTIVITY)/scan_chains.svh
	printf '%s\n' +incdir+$(abspath $(SHIFT_IR_ACTIVITY)) $(SCAN_SIM_MODELS) $(abspath $(SHIFT_IR_NETLIST)) \
	    $(abspath tests/scan/tb_scan_shift.sv) +dump=$(abspath $(SHIFT_IR_ACTIVITY))/shift.vcd > $(SHIFT_IR_ACTIVITY)/files.f
	@echo "shift-ir: simulating scan shift on $(SHIFT_IR_NETLIST)"
	start=$$(date +%s); \
	tools/simulate.sh $(SHIFT_IR_ACTIVITY)/files.f tb_scan_shift $(SHIFT_IR_THREADS) 2>&1 \
	    | tee $(SHIFT_IR_ACTIVITY)/simulation.log | grep --line-buffered '^scan-sim: [A-Za-z]' \
	    || { echo "shift-ir: FAIL, the scan shift simulation failed (see $(SHIFT_IR_ACTIVITY)/simulation.log)"; exit 1; }; \
	grep -q '^scan-sim: PASS' $(SHIFT_IR_ACTIVITY)/simulation.log \
	    || { echo "shift-ir: FAIL, the scan shift simulation did not pass"; exit 1; }; \
	echo "shift-ir: simulation took $$(( $$(date +%s) - start )) s"
	begin=$$(sed -n 's/^scan-sim: dump of the nets from \([0-9][0-9]*\) ps$$/\1/p' $(SHIFT_IR_ACTIVITY)/simulation.log); \
	end=$$(sed -n 's/^scan-sim: dump of the nets to \([0-9][0-9]*\) ps$$/\1/p' $(SHIFT_IR_ACTIVITY)/simulation.log); \
	if [ -z "$$begin" ] || [ -z "$$end" ] || [ "$$end" -le "$$begin" ] || [ ! -s $(SHIFT_IR_ACTIVITY)/shift.vcd ]; then \
	    echo "shift-ir: FAIL, the simulation left no dump window"; exit 1; \
	fi; \
	echo "$$begin $$end" > $(SHIFT_IR_ACTIVITY)/window.txt; \
	echo "shift-ir: dump of $$(du -h $(SHIFT_IR_ACTIVITY)/shift.vcd | cut -f1) from $$begin to $$end ps"

# Worst drop of each rail against the limit
shift-ir: shift-ir-activity
	$(call shift_ir_analyze,$(SHIFT_IR_DATABASE),$(SHIFT_IR_ACTIVITY)/shift.vcd,$(SHIFT_IR_DIR)/design)
	python3 tests/shift_ir/check_drop.py $(SHIFT_IR_DIR)/design/shift_ir.rpt "$(SHIFT_IR_LIMIT)"

# The check must fail on the same dump with its time unit cut tenfold, which
# gives every dumped net ten times its activity. Nets of the constraints'
# clocks keep their rate.
test-shift-ir: shift-ir-activity
	rm -rf $(SHIFT_IR_DIR)/fast && mkdir -p $(SHIFT_IR_DIR)/fast
	sed '1,/^\$$enddefinitions/ s/^\$$timescale 1 ps \$$end$$/$$timescale 100 fs $$end/' \
	    $(SHIFT_IR_ACTIVITY)/shift.vcd > $(SHIFT_IR_DIR)/fast/shift.vcd
	grep -m 1 -q '^\$$timescale 100 fs \$$end$$' $(SHIFT_IR_DIR)/fast/shift.vcd \
	    || { echo "test-shift-ir: FAIL, the dump's time unit was not changed"; exit 1; }
	$(call shift_ir_analyze,$(SHIFT_IR_DATABASE),$(SHIFT_IR_DIR)/fast/shift.vcd,$(SHIFT_IR_DIR)/fast/result)
	if python3 tests/shift_ir/check_drop.py $(SHIFT_IR_DIR)/fast/result/shift_ir.rpt "$(SHIFT_IR_LIMIT)" \
	        > $(SHIFT_IR_DIR)/fast/check.log; then \
	    cat $(SHIFT_IR_DIR)/fast/check.log; echo "test-shift-ir: FAIL, the check passed ten times the activity"; exit 1; \
	fi; \
	cat $(SHIFT_IR_DIR)/fast/check.log; \
	grep -q 'over the limit' $(SHIFT_IR_DIR)/fast/check.log \
	    || { echo "test-shift-ir: FAIL, no rail went over the limit"; exit 1; }; \
	echo "test-shift-ir: ten times the activity fails, as it must"
