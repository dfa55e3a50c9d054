# Scan shift activity of the final netlist

SHIFT_ACTIVITY := build/shift_activity
SHIFT_THREADS ?= $(SIDE_THREADS)
SHIFT_NETLIST ?= $(BUILD)/final/$(DESIGN).v
SHIFT_CHAINS ?= $(BUILD)/final/chains.txt

.PHONY: shift-activity

# Scan shift simulation of the final netlist with its nets dumped over both loads
shift-activity: final
	rm -rf $(SHIFT_ACTIVITY) && mkdir -p $(SHIFT_ACTIVITY)
	python3 tests/scan/gen_chains.py $(SHIFT_CHAINS) $(SHIFT_ACTIVITY)/scan_chains.svh
	printf '%s\n' +incdir+$(abspath $(SHIFT_ACTIVITY)) $(SCAN_SIM_MODELS) $(abspath $(SHIFT_NETLIST)) \
	    $(abspath tests/scan/tb_scan_shift.sv) +dump=$(abspath $(SHIFT_ACTIVITY))/shift.vcd > $(SHIFT_ACTIVITY)/files.f
	@echo "shift-activity: simulating scan shift on $(SHIFT_NETLIST)"
	start=$$(date +%s); \
	tools/simulate.sh $(SHIFT_ACTIVITY)/files.f tb_scan_shift $(SHIFT_THREADS) 2>&1 \
	    | tee $(SHIFT_ACTIVITY)/simulation.log | grep --line-buffered '^scan-sim: [A-Za-z]' \
	    || { echo "shift-activity: FAIL, the scan shift simulation failed (see $(SHIFT_ACTIVITY)/simulation.log)"; exit 1; }; \
	grep -q '^scan-sim: PASS' $(SHIFT_ACTIVITY)/simulation.log \
	    || { echo "shift-activity: FAIL, the scan shift simulation did not pass"; exit 1; }; \
	echo "shift-activity: simulation took $$(( $$(date +%s) - start )) s"
	begin=$$(sed -n 's/^scan-sim: dump of the nets from \([0-9][0-9]*\) ps$$/\1/p' $(SHIFT_ACTIVITY)/simulation.log); \
	end=$$(sed -n 's/^scan-sim: dump of the nets to \([0-9][0-9]*\) ps$$/\1/p' $(SHIFT_ACTIVITY)/simulation.log); \
	if [ -z "$$begin" ] || [ -z "$$end" ] || [ "$$end" -le "$$begin" ] || [ ! -s $(SHIFT_ACTIVITY)/shift.vcd ]; then \
	    echo "shift-activity: FAIL, the simulation left no dump window"; exit 1; \
	fi; \
	echo "$$begin $$end" > $(SHIFT_ACTIVITY)/window.txt; \
	echo "shift-activity: dump of $$(du -h $(SHIFT_ACTIVITY)/shift.vcd | cut -f1) from $$begin to $$end ps"
