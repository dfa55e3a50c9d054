# Lacebark-TCE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

DESIGN := lacebark_tce
BUILD := build/$(DESIGN)
RTL := $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# Core size: a 3:2 rectangle at 63% utilization of the placed cell area
# (with scan flip-flops, clock tree and repairs in, from the final layout of
# run signoff-3f77e5b) and the 22 macros, but no narrower than two rows of
# six macros need: 12 x 416.64 um, 1.92 um between the macros of each group
# of three and 60 um at the centre make 2,567.52 um, so 2,568 um on the site
# grid. At 63% the placed area gives 2,550 um, so the macro rows set the
# width.
PLACED_CELL_AREA_UM2 ?= 1643040
MACRO_AREA_UM2 := 1088747
UTILIZATION := 63
ROWS_OF_SIX_WIDTH := 2568.00
CORE_WIDTH := $(shell awk 'BEGIN { w = sqrt(1.5 * ($(PLACED_CELL_AREA_UM2) + $(MACRO_AREA_UM2)) * 100 / $(UTILIZATION)); \
    if (w < $(ROWS_OF_SIX_WIDTH)) w = $(ROWS_OF_SIX_WIDTH); printf "%.2f", w }')
CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(CORE_WIDTH) * 2 / 3 }')

# Placement
PLACE_DENSITY ?= 0.60

# Hold margin of the repairs after the clock tree and in the ECO
HOLD_MARGIN ?= 0.1

# 1 routes in detail even where global routing overflows, so that a run
# with overflow still counts the detailed router's violations and every
# later check runs; the check of the layout fails the overflow while it is
# not listed as open.
ROUTE_OVERFLOW_TRIAL ?= 1

export THREADS CORE_WIDTH CORE_HEIGHT PLACE_DENSITY HOLD_MARGIN ROUTE_OVERFLOW_TRIAL

# A stage is redone when the content of its inputs changes: its key hashes
# its files, its settings and the key of the stage before it.
key = $(shell (cat $(1); echo '$(2) $(TOOL_VERSIONS)') | sha256sum | cut -c1-16)

SYNTH_KEY := $(call key,$(RTL) tools/synth.tcl $(CONSTRAINTS),synth)
FLOORPLAN_KEY := $(call key,flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl $(CONSTRAINTS),$(SYNTH_KEY) $(CORE_WIDTH) $(CORE_HEIGHT))
GRID_KEY := $(call key,flow/setup.tcl flow/pdn.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call key,flow/setup.tcl flow/place.tcl flow/report_place.tcl,$(GRID_KEY) $(PLACE_DENSITY) $(REPAIR_DESIGN_ARGS))
SCAN_KEY := $(call key,flow/setup.tcl flow/scan_stitch.tcl flow/write_chains.tcl,$(PLACE_KEY))
CTS_KEY := $(call key,flow/setup.tcl flow/cts.tcl flow/modes.tcl flow/report_clock.tcl flow/report_slack.tcl $(CONSTRAINTS),$(SCAN_KEY) $(HOLD_MARGIN))
ROUTE_KEY := $(call key,flow/setup.tcl flow/route.tcl flow/modes.tcl flow/router_check.tcl tools/router.tcl flow/report_slack.tcl flow/parasitics.tcl flow/report_routed.tcl,$(CTS_KEY) $(ROUTE_OVERFLOW_TRIAL))
ECO_KEY := $(call key,flow/setup.tcl flow/eco.tcl flow/clock_trim.tcl flow/ungated_trim.tcl flow/report_clock.tcl tools/edits.tcl flow/modes.tcl flow/router_check.tcl tools/router.tcl flow/report_slack.tcl flow/parasitics.tcl flow/report_routed.tcl,$(ROUTE_KEY) $(HOLD_MARGIN))
FINAL_KEY := $(call key,flow/setup.tcl flow/final.tcl flow/write_chains.tcl flow/router_check.tcl tools/router.tcl,$(ECO_KEY))
GDS_KEY := $(call key,flow/merge_gds.py,$(FINAL_KEY))

.PHONY: synth floorplan place scan cts route eco final gds clock-final test-clock-final picture check-floorplan check-layout \
    test-floorplan test-layout test-scan early ci-flow clean-flow

synth: $(BUILD)/synth/done.$(SYNTH_KEY)
floorplan: $(BUILD)/grid/done.$(GRID_KEY)
place: $(BUILD)/place/done.$(PLACE_KEY)
scan: $(BUILD)/scan/done.$(SCAN_KEY)
cts: $(BUILD)/cts/done.$(CTS_KEY)
route: $(BUILD)/route/done.$(ROUTE_KEY)
eco: $(BUILD)/eco/done.$(ECO_KEY)
final: $(BUILD)/final/done.$(FINAL_KEY)
gds: $(BUILD)/final/gds.$(GDS_KEY)

# Synthesis
$(BUILD)/synth/done.$(SYNTH_KEY):
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH) $(@D) $(THREADS) $(RTL) 2>&1 | tee $(@D)/synth.log
	touch $@

# Floorplan, pins and scan flip-flops
$(BUILD)/floorplan/done.$(FLOORPLAN_KEY): | $(BUILD)/synth/done.$(SYNTH_KEY)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_INPUT=$(BUILD)/synth/$(DESIGN).v FLOW_OUTPUT=$(@D) $(PNR) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log
	touch $@

# Power grid
$(BUILD)/grid/done.$(GRID_KEY): | $(BUILD)/floorplan/done.$(FLOORPLAN_KEY)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_INPUT=$(BUILD)/floorplan/floorplan.odb FLOW_OUTPUT=$(@D) $(PNR) flow/pdn.tcl 2>&1 | tee $(@D)/grid.log
	touch $@

# Global and detailed placement with repair
$(BUILD)/place/done.$(PLACE_KEY): | $(BUILD)/grid/done.$(GRID_KEY)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_INPUT=$(BUILD)/grid/grid.odb FLOW_OUTPUT=$(@D) $(PNR) flow/place.tcl 2>&1 | tee $(@D)/place.log
	touch $@

# Scan chains stitched by location, and their description
$(BUILD)/scan/done.$(SCAN_KEY): | $(BUILD)/place/done.$(PLACE_KEY)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_INPUT=$(BUILD)/place/placed.odb FLOW_OUTPUT=$(@D) $(PNR) flow/scan_stitch.tcl 2>&1 | tee $(@D)/scan.log
	touch $@

# Clock trees, timing and hold repair in every mode
$(BUILD)/cts/done.$(CTS_KEY): | $(BUILD)/scan/done.$(SCAN_KEY)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_INPUT=$(BUILD)/scan/scan.odb FLOW_OUTPUT=$(@D) $(PNR) flow/cts.tcl 2>&1 | tee $(@D)/cts.log
	touch $@

# Global route, antenna repair and detailed route
$(BUILD)/route/done.$(ROUTE_KEY): | $(BUILD)/cts/done.$(CTS_KEY)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_INPUT=$(BUILD)/cts/cts.odb FLOW_OUTPUT=$(@D) $(PNR) flow/route.tcl 2>&1 | tee $(@D)/route.log
	FLOW_INPUT=$(@D)/routed.odb FLOW_OUTPUT=$(@D) $(PNR) flow/report_routed.tcl 2>&1 | tee $(@D)/report.log
	touch $@

# Timing repair on the routed layout
$(BUILD)/eco/done.$(ECO_KEY): | $(BUILD)/route/done.$(ROUTE_KEY)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_INPUT=$(BUILD)/route/routed.odb FLOW_OUTPUT=$(@D) $(PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco.log
	FLOW_INPUT=$(@D)/eco.odb FLOW_OUTPUT=$(@D) $(PNR) flow/report_routed.tcl 2>&1 | tee $(@D)/report.log
	touch $@

# Fill and the final DEF
$(BUILD)/final/done.$(FINAL_KEY): | $(BUILD)/eco/done.$(ECO_KEY)
	rm -rf $(@D) && mkdir -p $(@D)
	FLOW_INPUT=$(BUILD)/eco/eco.odb FLOW_OUTPUT=$(@D) $(PNR) flow/final.tcl 2>&1 | tee $(@D)/final.log
	touch $@

# GDS merged from the cells' and memory's GDS, and a picture
$(BUILD)/final/gds.$(GDS_KEY): | $(BUILD)/final/done.$(FINAL_KEY)
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).png \
	    2>&1 | tee $(BUILD)/final/gds.log
	touch $@

# Memory clock lead at both corners on the final layout, each corner in a
# session of its own on the wires that sign-off extracts
CLOCK_FINAL_KEY := $(call key,flow/parasitics.tcl flow/report_clock.tcl flow/clock_final.tcl flow/clock_final.py signoff/pending $(CONSTRAINTS),$(FINAL_KEY))
$(BUILD)/final/clock.$(CLOCK_FINAL_KEY): | $(BUILD)/final/done.$(FINAL_KEY)
	rm -f $(@D)/clock.* $(@D)/clock_slow.txt $(@D)/clock_fast.txt
	for corner in slow fast; do \
	    echo "clock-final: arrivals at the $$corner corner"; \
	    CLOCK_CORNER=$$corner FLOW_INPUT=$(BUILD)/final/$(DESIGN).odb FLOW_OUTPUT=$(@D) \
	        $(PNR) flow/clock_final.tcl > $(@D)/clock_final_$$corner.log 2>&1 || { tail -5 $(@D)/clock_final_$$corner.log; exit 1; }; \
	    tail -1 $(@D)/clock_final_$$corner.log; \
	done
	python3 flow/clock_final.py --slow $(@D)/clock_slow.txt --fast $(@D)/clock_fast.txt --memories 22 \
	    --pending signoff/pending --report $(@D)/clock_final.rpt 2>&1 | tee $(@D)/clock_final.log
	touch $@
clock-final: $(BUILD)/final/clock.$(CLOCK_FINAL_KEY)
	@cat $(BUILD)/final/clock_final.rpt

# A memory clocked 0.1 ns later at the fast corner, against a pending list
# without the window, must fail. Once every memory is inside the window, a
# pending list that still names it must fail too.
CLOCK_TEST := $(BUILD)/final/clock_test
clock_final_run = python3 flow/clock_final.py --slow $(1) --fast $(2) --memories 22 --pending $(3) \
    --report $(CLOCK_TEST)/clock_final.rpt > $(CLOCK_TEST)/clock_final.log 2>&1
test-clock-final: clock-final
	rm -rf $(CLOCK_TEST) && mkdir -p $(CLOCK_TEST)
	awk '!/^memory_clock_lead/' signoff/pending > $(CLOCK_TEST)/pending_without
	awk '$$1 == "memory" && !done { $$3 = sprintf("%.4f", $$3 + 0.1); done = 1 } { print }' \
	    $(BUILD)/final/clock_fast.txt > $(CLOCK_TEST)/clock_fast_late.txt
	if $(call clock_final_run,$(BUILD)/final/clock_slow.txt,$(CLOCK_TEST)/clock_fast_late.txt,$(CLOCK_TEST)/pending_without); then \
	    tail -3 $(CLOCK_TEST)/clock_final.log; echo "test-clock-final: FAIL, a late memory passed without the pending row"; exit 1; \
	fi
	grep -F "memory_clock_lead is not in" $(CLOCK_TEST)/clock_final.log
	@echo "test-clock-final: a memory clocked late fails without the pending row, as it must"
	if grep -q "clock-final: PASS" $(BUILD)/final/clock_final.log; then \
	    { cat $(CLOCK_TEST)/pending_without; echo "memory_clock_lead        test row"; } > $(CLOCK_TEST)/pending_with; \
	    if $(call clock_final_run,$(BUILD)/final/clock_slow.txt,$(BUILD)/final/clock_fast.txt,$(CLOCK_TEST)/pending_with); then \
	        tail -3 $(CLOCK_TEST)/clock_final.log; echo "test-clock-final: FAIL, a stale pending row passed"; exit 1; \
	    fi; \
	    grep -F "still lists memory_clock_lead" $(CLOCK_TEST)/clock_final.log; \
	    echo "test-clock-final: a pending row left after the window closed fails, as it must"; \
	else \
	    echo "test-clock-final: the stale-row case is not run, since the window is open on this layout"; \
	fi

# Floorplan picture of the final layout for the README, without wires or
# the power grid
picture: final
	$(PYTHON_EXE) flow/picture.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/layout.png 2>&1 | tee $(BUILD)/final/picture.log
	cp $(BUILD)/final/layout.png doc/layout.png

# The flow's timing on the paths of the last whole sign-off run, on the
# flow's own wires and on sign-off's
CORRELATE := $(BUILD)/correlate
CORRELATE_TIMING ?= build/signoff/$(DESIGN)/timing
.PHONY: correlate
correlate: final
	rm -rf $(CORRELATE) && mkdir -p $(CORRELATE)
	python3 flow/correlate.py paths --timing $(CORRELATE_TIMING) --output $(CORRELATE)/paths.txt
	CORRELATE_PATHS=$(CORRELATE)/paths.txt FLOW_INPUT=$(BUILD)/final/$(DESIGN).odb FLOW_OUTPUT=$(CORRELATE) \
	    $(PNR) flow/correlate.tcl > $(CORRELATE)/correlate.log 2>&1
	rm -f $(CORRELATE)/wires_*.spef
	python3 flow/correlate.py table --timing $(CORRELATE_TIMING) --flow $(CORRELATE) --output $(CORRELATE)/table.rst

# Floorplan targets on the placed layout
check-floorplan: place
	python3 flow/check_floorplan.py $(BUILD)/place/placed.def

# Floorplan, scan, routing and slack targets on the routed and repaired layout
check-layout: eco
	python3 flow/check_floorplan.py $(BUILD)/eco/eco.def --scan --routed

# The scan checks fail on a chain without its lockup latch and on an ungated output
test-scan: scan
	python3 tests/floorplan/test_scan_faults.py $(BUILD)/scan/scan.def

# The check fails on a flipped macro
test-floorplan: place
	python3 tests/floorplan/test_flipped_macro.py $(BUILD)/place/placed.def

# The check of the repaired layout fails on too many hold buffers, a receive
# pin on the wrong edge and a square die
test-layout: eco
	python3 tests/floorplan/test_layout_faults.py $(BUILD)/eco/eco.def

# Constraints and taps before routing
early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/placed.def -j $(SIDE_THREADS)

ci-flow: check-floorplan test-floorplan early test-scan check-layout test-layout

clean-flow:
	rm -rf $(BUILD)
include ci.mk
include handoff.mk
include shift_activity.mk
include shift_current.mk
include reset_paths.mk
