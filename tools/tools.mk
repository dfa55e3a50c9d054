# Tool commands

# Threads for the layout, and for runs beside it
THREADS ?= 8
SIDE_THREADS ?= 4

# Synthesis: script, output folder, threads, sources
SYNTH = gatesyn tools/synth.tcl

# Place and route: an OpenROAD Tcl script
PNR = laypnr -exit

# Options of the router's own. Repair buffers the nets of ports under case
# analysis too, so the scan enable gets its tree in the functional mode.
REPAIR_DESIGN_ARGS := -case_ports
export REPAIR_DESIGN_ARGS

# Simulator and equivalence checker
SIM = poppy sim
EQUIV = eqcheck --config

# Versions, printed once a run and keyed into every stage
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1); $(shell laypnr -version 2>&1 | head -1); \
    $(shell poppy --version 2>&1 | head -1); $(shell eqcheck --version 2>&1 | head -1)
$(info tools: $(TOOL_VERSIONS))
