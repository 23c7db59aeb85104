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

# FOUR-STATE CHECK
# The simulator's own model of the kit clock gate stands first; sign-off brings its own.
XCHECK_FILES = tb/ICGx1_ASAP7_75t_L.sv $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/cpr_top_xcheck_tb.sv
.PHONY: xcheck
xcheck:
	$(SIM) sim --threads $(THREADS) --timescale 1ns/100fs $(XCHECK_FILES) --top cpr_top_xcheck_tb --seed 1
