# Scan shift simulation of the stitched netlist

SCAN_SIM_DIR := build/scan_sim
SCAN_SIM_THREADS ?= $(SIDE_THREADS)

# The scan stage's database by default. A later stage's database or Verilog
# netlist can be given, with that stage's target and the chain description.
SCAN_SIM_STAGE ?= scan
SCAN_SIM_DATABASE ?= $(BUILD)/scan/scan.odb
SCAN_SIM_CHAINS ?= $(BUILD)/scan/chains.txt
SCAN_SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SIM_MODELS := $(SCAN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(SCAN_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SCAN_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(SCAN_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Simulate folder $(1) with its netlist.v and chains.txt. Only a run that
# prints its PASS line passes.
scan_sim_run = python3 tests/scan/gen_chains.py $(1)/chains.txt $(1)/scan_chains.svh && \
    printf '%s\n' +incdir+$(abspath $(1)) $(SCAN_SIM_MODELS) $(abspath $(1)/netlist.v) \
        $(abspath tests/scan/tb_scan_shift.sv) > $(1)/files.f && \
    tools/simulate.sh $(1)/files.f tb_scan_shift $(SCAN_SIM_THREADS) > $(1)/run.log 2>&1 && \
    grep -q "^scan-sim: PASS" $(1)/run.log

# A run on a faulty copy in folder $(1) must fail with a finding
scan_sim_must_fail = if $(call scan_sim_run,$(1)); then \
        echo "test-scan-sim: FAIL, the simulation passed $(2)"; exit 1; \
    fi; \
    grep -m 3 "^FAIL" $(1)/run.log || { echo "test-scan-sim: FAIL, $(2) stopped without a finding"; exit 1; }; \
    echo "test-scan-sim: $(2) fails, as it must"

# Verilog of the layout into folder $(1): the netlist itself, or one written
# from its database
scan_sim_netlist = case "$(SCAN_SIM_DATABASE)" in \
        *.odb) tools/write_netlist.sh $(SCAN_SIM_DATABASE) $(1)/netlist.v ;; \
        *) cp $(SCAN_SIM_DATABASE) $(1)/netlist.v ;; \
    esac

.PHONY: scan-sim test-scan-sim

scan-sim: $(SCAN_SIM_STAGE)
	rm -rf $(SCAN_SIM_DIR)/good && mkdir -p $(SCAN_SIM_DIR)/good
	$(call scan_sim_netlist,$(SCAN_SIM_DIR)/good)
	cp $(SCAN_SIM_CHAINS) $(SCAN_SIM_DIR)/good/chains.txt
	status=0; \
	$(call scan_sim_run,$(SCAN_SIM_DIR)/good) || status=$$?; \
	grep "^scan-sim\|FAIL\|rror" $(SCAN_SIM_DIR)/good/run.log; \
	if [ $$status -ne 0 ]; then echo "scan-sim: FAIL (see $(SCAN_SIM_DIR)/good/run.log)"; exit 1; fi

# The simulation must fail on two neighbours swapped in the chain description,
# and on a netlist whose groups all follow group 0's enable
test-scan-sim: $(SCAN_SIM_STAGE)
	rm -rf $(SCAN_SIM_DIR)/swapped $(SCAN_SIM_DIR)/unstaggered
	mkdir -p $(SCAN_SIM_DIR)/swapped $(SCAN_SIM_DIR)/unstaggered
	$(call scan_sim_netlist,$(SCAN_SIM_DIR)/swapped)
	python3 tests/scan/swap_flops.py $(SCAN_SIM_CHAINS) $(SCAN_SIM_DIR)/swapped/chains.txt 5 100 101
	python3 tests/scan/disable_stagger.py $(SCAN_SIM_DIR)/swapped/netlist.v $(SCAN_SIM_DIR)/unstaggered/netlist.v
	cp $(SCAN_SIM_CHAINS) $(SCAN_SIM_DIR)/unstaggered/chains.txt
	$(call scan_sim_must_fail,$(SCAN_SIM_DIR)/swapped,the swapped chain description)
	$(call scan_sim_must_fail,$(SCAN_SIM_DIR)/unstaggered,the netlist without stagger)
