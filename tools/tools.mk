# SYNTHESIS, LAYOUT AND SIMULATION COMMANDS

# Every run is pinned to four threads.
THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# One-shot runs of a flow stage script
PNR_RUN = $(PNR) -exit -no_init
SYNTH_RUN = $(SYNTH)

# Version strings, hashed into the stage stamps
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1)

# Synthesis script of the tile
TILE_SYNTH_SCRIPT = tools/synth.tcl

# Programs that the flow needs on the machine
.PHONY: tools-present
tools-present:
	@for program in $(SYNTH) $(PNR) openroad signoff python3; do \
	    command -v $$program > /dev/null || { echo "$$program is not installed" >&2; exit 1; }; \
	done
