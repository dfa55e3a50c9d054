# Switched charge per shift clock edge

SHIFT_CURRENT_DIR := build/shift_current
SHIFT_CURRENT_THREADS ?= $(SIDE_THREADS)
SHIFT_CURRENT_SHARED := $(SHIFT_CURRENT_DIR)/shared_edge

# Wire capacitance from the typical corner's parasitics, pin capacitance
# from the kit's typical Liberty, both at 1.2 V
SHIFT_CURRENT_SPEF := $(HANDOFF)/$(DESIGN)_typical.spef
SHIFT_CURRENT_LIBERTY := $(SCAN_SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(SCAN_SIM_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
SHIFT_CURRENT_VOLTAGE := 1.2

# Run the analysis on dump $(1) and parasitics $(2) into folder $(3), with
# further cases in $(4)
shift_current_run = python3 tests/shift_current/shift_current.py \
    --spef $(2) --liberty $(SHIFT_CURRENT_LIBERTY) \
    --voltage $(SHIFT_CURRENT_VOLTAGE) --window $$(cat $(SHIFT_ACTIVITY)/window.txt) \
    --case staggered $(1) $(SHIFT_NETLIST) $(4) --output $(3)

# A run on a faulty input in folder $(1) must fail with a finding
shift_current_must_fail = if $(2) > $(1)/run.log 2>&1; then \
        cat $(1)/run.log; echo "test-shift-current: FAIL, the analysis passed $(3)"; exit 1; \
    fi; \
    grep -m 1 "^shift-current: FAIL" $(1)/run.log \
        || { cat $(1)/run.log; echo "test-shift-current: FAIL, $(3) stopped without a finding"; exit 1; }; \
    echo "test-shift-current: $(3) fails, as it must"

.PHONY: shift-current-activity shift-current test-shift-current

# Scan shift simulation of a copy of the final netlist whose four groups all
# take group 0's edges, dumped over the same window as the staggered run
shift-current-activity: shift-activity
	rm -rf $(SHIFT_CURRENT_SHARED) && mkdir -p $(SHIFT_CURRENT_SHARED)
	python3 tests/scan/disable_stagger.py $(SHIFT_NETLIST) $(SHIFT_CURRENT_SHARED)/netlist.v
	python3 tests/scan/gen_chains.py $(SHIFT_CHAINS) $(SHIFT_CURRENT_SHARED)/scan_chains.svh
	printf '%s\n' +incdir+$(abspath $(SHIFT_CURRENT_SHARED)) $(SCAN_SIM_MODELS) $(abspath $(SHIFT_CURRENT_SHARED)/netlist.v) \
	    $(abspath tests/scan/tb_scan_shift.sv) +shared_edge +dump=$(abspath $(SHIFT_CURRENT_SHARED))/shift.vcd \
	    > $(SHIFT_CURRENT_SHARED)/files.f
	@echo "shift-current: simulating scan shift with every group on group 0's edges"
	start=$$(date +%s); \
	tools/simulate.sh $(SHIFT_CURRENT_SHARED)/files.f tb_scan_shift $(SHIFT_CURRENT_THREADS) 2>&1 \
	    | tee $(SHIFT_CURRENT_SHARED)/simulation.log | grep --line-buffered '^scan-sim: [A-Za-z]' \
	    || { echo "shift-current: FAIL, the scan shift simulation failed (see $(SHIFT_CURRENT_SHARED)/simulation.log)"; exit 1; }; \
	grep -q '^scan-sim: PASS' $(SHIFT_CURRENT_SHARED)/simulation.log \
	    || { echo "shift-current: FAIL, the scan shift simulation did not pass"; exit 1; }; \
	echo "shift-current: simulation took $$(( $$(date +%s) - start )) s"
	begin=$$(sed -n 's/^scan-sim: dump of the nets from \([0-9][0-9]*\) ps$$/\1/p' $(SHIFT_CURRENT_SHARED)/simulation.log); \
	end=$$(sed -n 's/^scan-sim: dump of the nets to \([0-9][0-9]*\) ps$$/\1/p' $(SHIFT_CURRENT_SHARED)/simulation.log); \
	if [ "$$begin $$end" != "$$(cat $(SHIFT_ACTIVITY)/window.txt)" ]; then \
	    echo "shift-current: FAIL, window '$$begin $$end' differs from the staggered run's $$(cat $(SHIFT_ACTIVITY)/window.txt)"; exit 1; \
	fi; \
	echo "shift-current: dump of $$(du -h $(SHIFT_CURRENT_SHARED)/shift.vcd | cut -f1) from $$begin to $$end ps"

# Charge per edge of both dumps, and their peaks and means compared
shift-current: shift-current-activity handoff-spef
	start=$$(date +%s); \
	$(call shift_current_run,$(SHIFT_ACTIVITY)/shift.vcd,$(SHIFT_CURRENT_SPEF),$(SHIFT_CURRENT_DIR),--case shared_edge $(SHIFT_CURRENT_SHARED)/shift.vcd $(SHIFT_CURRENT_SHARED)/netlist.v); \
	echo "shift-current: analysis took $$(( $$(date +%s) - start )) s"
	cat $(SHIFT_CURRENT_DIR)/shift_current.rst

# The analysis must fail on the staggered dump without the clock's changes,
# and on parasitics without the scan enable's net
test-shift-current: shift-activity handoff-spef
	rm -rf $(SHIFT_CURRENT_DIR)/no_clock $(SHIFT_CURRENT_DIR)/no_net
	mkdir -p $(SHIFT_CURRENT_DIR)/no_clock $(SHIFT_CURRENT_DIR)/no_net
	code=$$(awk '$$1 == "$$var" && $$5 == "clk" { print $$4; exit }' $(SHIFT_ACTIVITY)/shift.vcd); \
	test -n "$$code" || { echo "test-shift-current: FAIL, no clk in the dump"; exit 1; }; \
	awk -v code="$$code" 'body && ($$0 == "0" code || $$0 == "1" code) { next } { print } /^\$$enddefinitions/ { body = 1 }' \
	    $(SHIFT_ACTIVITY)/shift.vcd > $(SHIFT_CURRENT_DIR)/no_clock/shift.vcd
	$(call shift_current_must_fail,$(SHIFT_CURRENT_DIR)/no_clock,$(call shift_current_run,$(SHIFT_CURRENT_DIR)/no_clock/shift.vcd,$(SHIFT_CURRENT_SPEF),$(SHIFT_CURRENT_DIR)/no_clock),the dump without clock edges)
	index=$$(awk '$$2 == "scan_en" && $$1 ~ /^\*[0-9]+$$/ { print $$1; exit }' $(SHIFT_CURRENT_SPEF)); \
	test -n "$$index" || { echo "test-shift-current: FAIL, no scan_en in the parasitics"; exit 1; }; \
	awk -v net="$$index" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	    $(SHIFT_CURRENT_SPEF) > $(SHIFT_CURRENT_DIR)/no_net/$(DESIGN).spef
	$(call shift_current_must_fail,$(SHIFT_CURRENT_DIR)/no_net,$(call shift_current_run,$(SHIFT_ACTIVITY)/shift.vcd,$(SHIFT_CURRENT_DIR)/no_net/$(DESIGN).spef,$(SHIFT_CURRENT_DIR)/no_net),the parasitics without scan_en)
