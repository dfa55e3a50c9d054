# Equivalence of the last netlist with the RTL

EQUIV_DIR := build/equiv
EQUIV_THREADS ?= $(SIDE_THREADS)
EQUIV_BUDGET_S ?= 900

# Stages of the flow, newest first, as folder, output and key. The check takes
# the newest stage that has finished with the current key.
EQUIV_STAGES = final:$(DESIGN).v:$(FINAL_KEY) eco:eco.odb:$(ECO_KEY) route:routed.odb:$(ROUTE_KEY) \
    cts:cts.odb:$(CTS_KEY) scan:scan.odb:$(SCAN_KEY) place:placed.odb:$(PLACE_KEY) synth:$(DESIGN).v:$(SYNTH_KEY)
equiv_field = $(word $(2),$(subst :, ,$(1)))
equiv_last = $(firstword $(foreach stage,$(EQUIV_STAGES),$(if $(wildcard $(BUILD)/$(call equiv_field,$(stage),1)/done.$(call equiv_field,$(stage),3)),$(BUILD)/$(call equiv_field,$(stage),1)/$(call equiv_field,$(stage),2))))
EQUIV_NETLIST ?= $(equiv_last)

# Verilog of a stage: the netlist itself, or one written from its database
define equiv_verilog
	@test -n "$(EQUIV_NETLIST)" || { echo "equiv: FAIL, no stage of the current flow has finished"; exit 1; }
	@echo "equiv: netlist of $(EQUIV_NETLIST)"
	rm -rf $(1) && mkdir -p $(1)
	case "$(EQUIV_NETLIST)" in \
	    *.odb) tools/write_netlist.sh $(EQUIV_NETLIST) $(1)/netlist.v ;; \
	    *) cp $(EQUIV_NETLIST) $(1)/netlist.v ;; \
	esac
endef

.PHONY: equiv test-equiv

equiv:
	$(call equiv_verilog,$(EQUIV_DIR)/last)
	tools/equiv.sh $(EQUIV_DIR)/last $(EQUIV_DIR)/last/netlist.v $(EQUIV_THREADS) $(EQUIV_BUDGET_S) $(RTL) \
	    2>&1 | tee $(EQUIV_DIR)/last/equiv.txt

# The check must find one gate changed in a copy of the same netlist
test-equiv:
	$(call equiv_verilog,$(EQUIV_DIR)/fault)
	python3 tests/equiv/inject_fault.py $(EQUIV_DIR)/fault/netlist.v $(EQUIV_DIR)/fault/faulty.v u_apb.
	status=0; \
	tools/equiv.sh $(EQUIV_DIR)/fault $(EQUIV_DIR)/fault/faulty.v $(EQUIV_THREADS) $(EQUIV_BUDGET_S) $(RTL) || status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "test-equiv: the check finds the changed gate, as it must"; \
	else \
	    echo "test-equiv: FAIL, the check gave exit $$status on a netlist with a changed gate"; exit 1; \
	fi
