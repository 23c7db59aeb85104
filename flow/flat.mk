# FLAT TIMING OF THE WHOLE BLOCK
# The top's routed netlist with each tile's routed netlist in its place, each level with
# its own extraction, in every mode, setup at SS and hold at FF, one corner per session.
# The tile port table then splits each path through a tile pin at the pin and holds both
# sides to the tile's budgets.

FLAT_OUT ?= build/flat
# Each level's routed netlist and the extraction of the same database, from its flow.
# A sign-off run's own files serve as well: its layout/final.v and parasitics/CORNER.spef,
# where CORNER in a path stands for SS or FF.
FLAT_TILE_NETLIST ?= build/tile/final.v
FLAT_TILE_SPEF ?= build/tile/final.spef
FLAT_TOP_NETLIST ?= build/top/final.v
# The kit has one set of extraction rules, so the top's functional-mode SPEF serves both modes.
FLAT_TOP_SPEF ?= build/top/final_func.spef
# The tile's own sign-off run (tile-signoff), whose slack inside the tile is compared with
# the flat figures
FLAT_TILE_SIGNOFF ?= build/tile/so_full/report.json
FLAT_TILES ?= 16
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff

.PHONY: flat-timing flat-sessions flat-always

flat-sessions: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/summary.txt)

# One session: MODE_CORNER, with the corner in lower case. Every session runs each time
# (half a minute), and the inputs are named to no rule, so that this target never
# rebuilds either level: the script fails on a missing input instead.
$(FLAT_OUT)/%/summary.txt: flat-always
	mkdir -p $(FLAT_OUT)
	rm -f $@
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(shell echo $(word 2,$(subst _, ,$*)) | tr a-z A-Z) \
	FLAT_OUT=$(FLAT_OUT) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	ASAP7_PLATFORM=$(ASAP7_PLATFORM) TOP_OUT=$(FLAT_OUT) TILE_VIEWS=$(TILE_VIEWS) THREADS=$(THREADS) \
	$(PNR_RUN) -threads $(THREADS) scripts/flat_timing.tcl > $(FLAT_OUT)/$*.log 2>&1 \
	|| (tail -20 $(FLAT_OUT)/$*.log; exit 1)

# The table is kept whatever the verdict. It fails on a port that misses on either side,
# on a flat miss anywhere, and on an input that is missing or can't be read.
flat-timing: flat-sessions
	python3 scripts/tile_port_table.py --flat $(FLAT_OUT) --tiles $(FLAT_TILES) \
	    --tile-report $(FLAT_TILE_SIGNOFF) --csv $(FLAT_OUT)/tile_ports.csv > $(FLAT_OUT)/tile_ports.txt; \
	status=$$?; cat $(FLAT_OUT)/tile_ports.txt; exit $$status
