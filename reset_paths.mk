# Reset assertion paths in the final netlist

RESET_PATHS_DIR ?= build/reset_paths
RESET_PATHS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_PATHS_LIBERTY := $(RESET_PATHS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(RESET_PATHS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# The final netlist by default. Another Verilog netlist can be given, with
# the target that writes it or none.
RESET_PATHS_STAGE ?= final
RESET_PATHS_NETLIST ?= $(BUILD)/final/$(DESIGN).v

# Check netlist $(1) into log $(2)
reset_paths_run = python3 flow/check_reset_paths.py $(1) --liberty $(RESET_PATHS_LIBERTY) > $(2) 2>&1

# A run on faulty netlist $(1) into log $(2) must fail and print line $(4)
reset_paths_must_fail = if $(call reset_paths_run,$(1),$(2)); then \
        cat $(2); echo "test-reset-paths: FAIL, the check passed $(3)"; exit 1; \
    fi; \
    grep -F -- '$(4)' $(2) || { cat $(2); echo "test-reset-paths: FAIL, $(3) failed without the line '$(4)'"; exit 1; }; \
    echo "test-reset-paths: $(3) fails, as it must"

.PHONY: reset-paths test-reset-paths

reset-paths: $(RESET_PATHS_STAGE)
	mkdir -p $(RESET_PATHS_DIR)
	python3 flow/check_reset_paths.py $(RESET_PATHS_NETLIST) --liberty $(RESET_PATHS_LIBERTY) 2>&1 | tee $(RESET_PATHS_DIR)/check.log

# The check must fail on the old launch, which takes presetn_int as data
# into the held transfer, and on a netlist that it cannot read in full. It
# must pass once presetn_int is resampled by a synchronizer.
RESET_PATHS_TEST := $(RESET_PATHS_DIR)/test
RESET_PATHS_FAULT := tests/cases/reset_paths_fault.v
RESET_PATHS_GOOD := tests/cases/reset_paths_synchronized.v
test-reset-paths:
	rm -rf $(RESET_PATHS_TEST) && mkdir -p $(RESET_PATHS_TEST)
	$(call reset_paths_must_fail,$(RESET_PATHS_FAULT),$(RESET_PATHS_TEST)/fault.log,the launch from presetn_int,4 violations from 2 sources)
	for pin in 'hs_req$$_SDFFE_PP0P_/D' 'hs_addr[0]$$_DFFE_PP_/D' 'hs_addr[1]$$_DFFE_PP_/D' 'hs_write$$_DFFE_PP_/D'; do \
	    grep -F "FAIL presetn reaches u_apb.$$pin (data pin of register not cleared by presetn)" $(RESET_PATHS_TEST)/fault.log > /dev/null \
	        || { echo "test-reset-paths: FAIL, u_apb.$$pin is not reported"; exit 1; }; \
	done
	@echo "test-reset-paths: hs_req, hs_addr and hs_write are reported"
	if ! $(call reset_paths_run,$(RESET_PATHS_GOOD),$(RESET_PATHS_TEST)/synchronized.log); then \
	    cat $(RESET_PATHS_TEST)/synchronized.log; echo "test-reset-paths: FAIL, the check failed the synchronized launch"; exit 1; \
	fi
	grep -F "synchronizer u_apb.u_slave_running_sync.stage1" $(RESET_PATHS_TEST)/synchronized.log
	grep -F "2 scan inputs that scan_en=0 deselects" $(RESET_PATHS_TEST)/synchronized.log
	@echo "test-reset-paths: the synchronized launch passes, as it must"
	sed '/u_presetn_sync.stage2/s/sg13g2_dfrbpq_1/sg13g2_dfrbpq_9/' $(RESET_PATHS_GOOD) > $(RESET_PATHS_TEST)/unknown_cell.v
	$(call reset_paths_must_fail,$(RESET_PATHS_TEST)/unknown_cell.v,$(RESET_PATHS_TEST)/unknown_cell.log,a synchronizer of an unknown cell,unclassified pin of sg13g2_dfrbpq_9)
	sed 's/^endmodule/ sg13g2_buf_1 #(1) extra (.A(presetn));\nendmodule/' $(RESET_PATHS_GOOD) > $(RESET_PATHS_TEST)/unparsed.v
	$(call reset_paths_must_fail,$(RESET_PATHS_TEST)/unparsed.v,$(RESET_PATHS_TEST)/unparsed.log,a statement it cannot read,1 statements of the netlist not understood)
