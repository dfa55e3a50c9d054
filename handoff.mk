# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS ?= $(SIDE_THREADS)
HANDOFF_DATABASE := $(BUILD)/final/$(DESIGN).odb
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift bist

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).spef)

# Timing models as mode_corner. The functional models keep their names
# without the mode. The BIST mode has the functional clocks, ports and
# budgets, and its models came out equal to the functional ones, so it has
# none of its own.
HANDOFF_MODELS := func_slow func_typical func_fast shift_slow shift_fast
model_mode = $(word 1,$(subst _, ,$(1)))
model_corner = $(word 2,$(subst _, ,$(1)))
model_file = $(HANDOFF)/$(DESIGN)_$(patsubst func_%,%,$(1)).lib
HANDOFF_LIBERTY := $(foreach model,$(HANDOFF_MODELS),$(call model_file,$(model)))

# The views are redone when the final layout or their scripts change
HANDOFF_KEY := $(call key,flow/setup.tcl flow/modes.tcl flow/parasitics.tcl flow/handoff.tcl $(CONSTRAINTS),$(FINAL_KEY))
LIBERTY_KEY := $(call key,flow/handoff_liberty.tcl $(CONSTRAINTS),$(HANDOFF_KEY))

# Fail on a view that is missing or empty
handoff_present = for view in $(1); do \
        test -s $$view || { echo "handoff: FAIL, $$view is missing or empty (make clean-handoff redoes every view)"; exit 1; }; \
        echo "handoff: $$view $$(du -h $$view | cut -f1)"; \
    done

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc handoff-chains \
    test-handoff clean-handoff

# LEF, netlist, constraints by mode and parasitics by corner, in one session
$(HANDOFF)/views.$(HANDOFF_KEY): | final
	mkdir -p $(@D) && rm -f $(@D)/views.*
	@echo "handoff: layout views of $(HANDOFF_DATABASE)"
	THREADS=$(HANDOFF_THREADS) FLOW_INPUT=$(HANDOFF_DATABASE) FLOW_OUTPUT=$(@D) \
	    $(PNR) flow/handoff.tcl 2>&1 | tee $(@D)/handoff.log
	touch $@

# Timing model of each mode and corner, in a session of its own
$(HANDOFF)/liberty_%.$(LIBERTY_KEY): $(HANDOFF)/views.$(HANDOFF_KEY)
	rm -f $(@D)/liberty_$*.*
	@echo "handoff: timing model of the $(call model_mode,$*) mode at the $(call model_corner,$*) corner"
	HANDOFF_MODE=$(call model_mode,$*) HANDOFF_CORNER=$(call model_corner,$*) THREADS=$(HANDOFF_THREADS) \
	    FLOW_INPUT=$(HANDOFF_DATABASE) FLOW_OUTPUT=$(@D) \
	    $(PNR) flow/handoff_liberty.tcl 2>&1 | tee $(@D)/liberty_$*.log
	touch $@

handoff-lef: $(HANDOFF)/views.$(HANDOFF_KEY)
	@$(call handoff_present,$(HANDOFF)/$(DESIGN).lef)

handoff-netlist: $(HANDOFF)/views.$(HANDOFF_KEY)
	@$(call handoff_present,$(HANDOFF)/$(DESIGN).v)

handoff-sdc: $(HANDOFF)/views.$(HANDOFF_KEY)
	@$(call handoff_present,$(HANDOFF_SDC))

handoff-spef: $(HANDOFF)/views.$(HANDOFF_KEY)
	@$(call handoff_present,$(HANDOFF_SPEF))

handoff-liberty: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF)/liberty_$(model).$(LIBERTY_KEY))
	@$(call handoff_present,$(HANDOFF_LIBERTY))

handoff-gds: gds
	@echo "handoff: GDS of the final layout"
	mkdir -p $(HANDOFF)
	cp -p $(BUILD)/final/$(DESIGN).gds $(HANDOFF)/$(DESIGN).gds
	@$(call handoff_present,$(HANDOFF)/$(DESIGN).gds)

handoff-chains: final
	@echo "handoff: scan chain description of the final layout"
	mkdir -p $(HANDOFF)
	cp -p $(BUILD)/final/chains.txt $(HANDOFF)/$(DESIGN)_chains.txt
	@$(call handoff_present,$(HANDOFF)/$(DESIGN)_chains.txt)

# Every view, then the ports of the netlist against the LEF and each model,
# and each model against its mode and corner
handoff: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc handoff-chains
	python3 flow/check_handoff.py --netlist $(HANDOFF)/$(DESIGN).v --lef $(HANDOFF)/$(DESIGN).lef \
	    --liberty $(HANDOFF_LIBERTY)

# A bad copy of a view in folder $(2) must fail the check with finding $(3)
HANDOFF_TEST := $(HANDOFF)/test
handoff_must_fail = if python3 flow/check_handoff.py $(1) > $(2)/check.log 2>&1; then \
        cat $(2)/check.log; echo "test-handoff: FAIL, the check passed $(4)"; exit 1; \
    fi; \
    grep -F "$(3)" $(2)/check.log || { cat $(2)/check.log; echo "test-handoff: FAIL, $(4) gave no finding '$(3)'"; exit 1; }; \
    echo "test-handoff: $(4) fails, as it must"

test-handoff: handoff-lef handoff-netlist handoff-liberty
	rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)/lef $(HANDOFF_TEST)/liberty $(HANDOFF_TEST)/arcs $(HANDOFF_TEST)/corner

	python3 tests/handoff/remove_pin.py $(HANDOFF)/$(DESIGN).lef $(HANDOFF_TEST)/lef/$(DESIGN).lef tdo
	$(call handoff_must_fail,--netlist $(HANDOFF)/$(DESIGN).v --lef $(HANDOFF_TEST)/lef/$(DESIGN).lef \
	    --liberty $(HANDOFF_LIBERTY),$(HANDOFF_TEST)/lef,port tdo is missing,the LEF without a pin)

	python3 tests/handoff/remove_pin.py $(HANDOFF)/$(DESIGN)_fast.lib $(HANDOFF_TEST)/liberty/$(DESIGN)_fast.lib 'scan_out[3]'
	$(call handoff_must_fail,--netlist $(HANDOFF)/$(DESIGN).v --lef $(HANDOFF)/$(DESIGN).lef \
	    --liberty $(filter-out %/$(DESIGN)_fast.lib,$(HANDOFF_LIBERTY)) $(HANDOFF_TEST)/liberty/$(DESIGN)_fast.lib,$(HANDOFF_TEST)/liberty,port scan_out[3] is missing,the fast model without a pin)

	python3 tests/handoff/remove_arcs.py $(HANDOFF)/$(DESIGN)_shift_fast.lib $(HANDOFF_TEST)/arcs/$(DESIGN)_shift_fast.lib 'scan_out[9]'
	$(call handoff_must_fail,--netlist $(HANDOFF)/$(DESIGN).v --lef $(HANDOFF)/$(DESIGN).lef \
	    --liberty $(filter-out %/$(DESIGN)_shift_fast.lib,$(HANDOFF_LIBERTY)) $(HANDOFF_TEST)/arcs/$(DESIGN)_shift_fast.lib,$(HANDOFF_TEST)/arcs,scan_out[9] has no rising_edge arc from clk,the fast shift model without the arcs of a scan output)

	python3 tests/handoff/slow_as_fast.py $(HANDOFF)/$(DESIGN)_shift_slow.lib $(HANDOFF)/$(DESIGN)_shift_fast.lib $(HANDOFF_TEST)/corner/$(DESIGN)_shift_fast.lib
	$(call handoff_must_fail,--netlist $(HANDOFF)/$(DESIGN).v --lef $(HANDOFF)/$(DESIGN).lef \
	    --liberty $(filter-out %/$(DESIGN)_shift_fast.lib,$(HANDOFF_LIBERTY)) $(HANDOFF_TEST)/corner/$(DESIGN)_shift_fast.lib,$(HANDOFF_TEST)/corner,minimum_period of clk from clk is,the fast shift model with the slow delays)

clean-handoff:
	rm -rf $(HANDOFF)
