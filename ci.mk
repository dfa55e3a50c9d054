# Continuous integration targets

include equiv.mk
include scan.mk

.PHONY: ci cases-check model-check bench-check

# Generated cases equal the committed ones
cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# Model against the planted errors
model-check:
	python3 model/check_model.py

# Lock, design description, bench, coverage and mutants
bench-check:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench -j $(SIDE_THREADS)

# The layout runs through detailed routing even if global routing
# overflows, so that every later check runs and the overflow is reported.
# The scan shift simulation runs on the routed and repaired netlist.
ci-layout:
	$(MAKE) ci-flow equiv test-equiv scan-sim test-scan-sim ROUTE_OVERFLOW_TRIAL=1 \
	    SCAN_SIM_STAGE=eco SCAN_SIM_DATABASE=$(BUILD)/eco/eco.odb

ci: cases-check model-check bench-check four-state test-four-state test-reset-paths ci-layout

# Four-state reset check, on the RTL and on a copy with a reset removed
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOUR_STATE_MODELS := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
FOUR_STATE := build/four_state

.PHONY: four-state test-four-state
four-state:
	mkdir -p $(FOUR_STATE)/good
	printf '%s\n' $(abspath $(RTL)) $(FOUR_STATE_MODELS) $(abspath tests/four_state/tb_four_state.sv) > $(FOUR_STATE)/good/files.f
	tools/simulate.sh $(FOUR_STATE)/good/files.f tb_four_state $(SIDE_THREADS) 2>&1 | tee $(FOUR_STATE)/good/run.log

test-four-state:
	rm -rf $(FOUR_STATE)/bad && mkdir -p $(FOUR_STATE)/bad
	cp -r rtl $(FOUR_STATE)/bad/
	cd $(FOUR_STATE)/bad && patch -s -p1 < $(abspath tests/four_state/element_no_reset.patch)
	printf '%s\n' $(addprefix $(abspath $(FOUR_STATE)/bad)/,$(RTL)) $(FOUR_STATE_MODELS) $(abspath tests/four_state/tb_four_state.sv) > $(FOUR_STATE)/bad/files.f
	if tools/simulate.sh $(FOUR_STATE)/bad/files.f tb_four_state $(SIDE_THREADS) > $(FOUR_STATE)/bad/run.log 2>&1; then \
	    echo "four-state: the check passed a design with a reset removed"; exit 1; \
	else \
	    grep "FAIL" $(FOUR_STATE)/bad/run.log | head -2; echo "four-state: the check fails on a reset removed, as it must"; \
	fi

# Whole sign-off: every stage to GDS, the project's own checks, then the
# command on the main configuration and on the shift workload's side by side.
# RELEASE=1 applies the command's release bars, under which nothing may be
# open and the figures are compared with the record, which only a run
# without them writes. The scan shift simulation runs on the final netlist.
SIGNOFF_FLAGS := $(if $(RELEASE),--release,--record)
SIGNOFF_SHIFT_THREADS ?= $(SIDE_THREADS)
.PHONY: signoff own-checks
own-checks:
	$(MAKE) gds check-layout clock-final test-clock-final four-state test-four-state reset-paths test-reset-paths equiv test-equiv \
	    scan-sim test-scan-sim shift-current test-shift-current handoff test-handoff ROUTE_OVERFLOW_TRIAL=1 \
	    SCAN_SIM_STAGE=final SCAN_SIM_DATABASE=$(BUILD)/final/$(DESIGN).v SCAN_SIM_CHAINS=$(BUILD)/final/chains.txt

signoff: own-checks
	signoff run signoff/$(DESIGN)_shift.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_SHIFT_THREADS) \
	    > build/signoff_shift.log 2>&1 & shift=$$!; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) -j $(THREADS); main=$$?; \
	wait $$shift; status=$$?; \
	cat build/signoff_shift.log; \
	echo "signoff: main configuration exit $$main, shift configuration exit $$status"; \
	test $$main -eq 0 -a $$status -eq 0
