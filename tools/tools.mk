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

# CONTENT STAMPS
# A stage is redone when the digest of its inputs changes, not their dates. The stamp lines
# carry '+', so that make -n takes them as well: there each stamp is taken on a copy, which
# changes nothing, and says whether the stage's inputs changed. A stage whose stamp is not
# written yet is listed with its commands. The stages after a changed one are judged once it
# has run.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
ifeq ($(DRY_RUN),)
STAMP = python3 scripts/stamp.py
else
STAMP = stamp_check() { copy=$$(mktemp); cp $$1 $$copy 2> /dev/null || echo "stamp: $$1 is not written yet"; \
    if test -s $$copy && python3 scripts/stamp.py $$copy "$${@:2}" > /dev/null; then \
    cmp -s $$1 $$copy && echo "stamp: $$1 holds" || echo "stamp: $$1 would change"; fi; rm -f $$copy; }; stamp_check
endif

# Programs that the flow needs on the machine
.PHONY: tools-present
tools-present:
	@for program in $(SYNTH) $(PNR) openroad signoff python3 yosys sby; do \
	    command -v $$program > /dev/null || { echo "$$program is not installed" >&2; exit 1; }; \
	done

# FOUR-STATE CHECK
# The simulator's own model of the kit clock gate stands first; sign-off brings its own.
XCHECK_FILES = tb/ICGx1_ASAP7_75t_L.sv $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/cpr_top_xcheck_tb.sv
.PHONY: xcheck
xcheck:
	$(SIM) sim --threads $(THREADS) --timescale 1ns/100fs $(XCHECK_FILES) --top cpr_top_xcheck_tb --seed 1
