# Lacebark-TCE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

DESIGN := lacebark_tce
BUILD := build/$(DESIGN)
RTL := $(sort $(wildcard rtl/*.v))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# Core size. The outline follows the placed cell area with scan flip-flops
# in, at 63% utilization with the 22 macros, as a 3:2 rectangle.
PLACED_CELL_AREA_UM2 ?= 1800000
MACRO_AREA_UM2 := 1088747
UTILIZATION := 63
CORE_WIDTH := $(shell awk 'BEGIN { printf "%.2f", sqrt(1.5 * ($(PLACED_CELL_AREA_UM2) + $(MACRO_AREA_UM2)) * 100 / $(UTILIZATION)) }')
CORE_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(CORE_WIDTH) * 2 / 3 }')

# Placement
PLACE_DENSITY ?= 0.60

export THREADS CORE_WIDTH CORE_HEIGHT PLACE_DENSITY

# A stage is redone when the content of its inputs changes: its key hashes
# its files, its settings and the key of the stage before it.
key = $(shell (cat $(1); echo '$(2) $(TOOL_VERSIONS)') | sha256sum | cut -c1-16)

SYNTH_KEY := $(call key,$(RTL) tools/synth.tcl $(CONSTRAINTS),synth)
FLOORPLAN_KEY := $(call key,flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl $(CONSTRAINTS),$(SYNTH_KEY) $(CORE_WIDTH) $(CORE_HEIGHT))
GRID_KEY := $(call key,flow/setup.tcl flow/pdn.tcl,$(FLOORPLAN_KEY))
PLACE_KEY := $(call key,flow/setup.tcl flow/place.tcl flow/report_place.tcl,$(GRID_KEY) $(PLACE_DENSITY) $(REPAIR_DESIGN_ARGS))

.PHONY: synth floorplan place picture check-floorplan test-floorplan early ci-flow clean-flow

synth: $(BUILD)/synth/done.$(SYNTH_KEY)
floorplan: $(BUILD)/grid/done.$(GRID_KEY)
place: $(BUILD)/place/done.$(PLACE_KEY)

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

# Picture of the placed layout
picture: place
	PICTURE_DEF=$(BUILD)/place/placed.def PICTURE_PNG=$(BUILD)/place/placed.png $(PICTURE) flow/picture.tcl 2>&1 | tee $(BUILD)/place/picture.log

# Floorplan targets on the placed layout
check-floorplan: place
	python3 flow/check_floorplan.py $(BUILD)/place/placed.def

# The check fails on a flipped macro
test-floorplan: place
	python3 tests/floorplan/test_flipped_macro.py $(BUILD)/place/placed.def

# Constraints and taps before routing
early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/placed.def -j $(SIDE_THREADS)

ci-flow: check-floorplan test-floorplan early

clean-flow:
	rm -rf $(BUILD)
