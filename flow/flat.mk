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

# WORST PATHS
# A short excerpt of the worst paths of each level and of flat timing, from a signed-off
# build: setup at SS and hold at FF, the five worst in functional mode and the worst in scan
# shift, each with its cells, cell and wire delay and clock arrivals. One session per level,
# mode and corner. Each level is timed in the static timer on the files of its sign-off run,
# as sign-off times it, and flat timing in the layout tool on the files of make flat-timing
# (the FLAT_* variables above). The excerpt fails where its worst slack differs from
# sign-off's or from the flat-timing part's by more than 0.1 ps. As with the flat sessions,
# every one runs each time and no input is named to a rule, so that nothing here rebuilds a
# level: a missing input fails the session.
WORST_PATHS_OUT ?= build/flat/worst_paths
WORST_PATHS_WORK ?= build/flat/worst_paths_work
WORST_PATHS_TILE_SIGNOFF ?= build/signoff/cpr_tile
WORST_PATHS_TOP_SIGNOFF ?= build/signoff/cpr_top
# Each sign-off run's netlist and extraction, both written from the layout that it signed
# off, so that they name the same nets. CORNER in a path stands for SS or FF.
WORST_PATHS_TILE_NETLIST ?= $(WORST_PATHS_TILE_SIGNOFF)/layout/final.v
WORST_PATHS_TILE_SPEF ?= $(WORST_PATHS_TILE_SIGNOFF)/parasitics/CORNER.spef
WORST_PATHS_TOP_NETLIST ?= $(WORST_PATHS_TOP_SIGNOFF)/layout/final.v
WORST_PATHS_TOP_SPEF ?= $(WORST_PATHS_TOP_SIGNOFF)/parasitics/CORNER.spef
# The tile's Liberty views that the top's sign-off read; the excerpt fails when their
# sha256 differs from the one in its report.json.
WORST_PATHS_TILE_VIEWS ?= $(TILE_VIEWS)
# The flat-timing part of the same make signoff, beside the top's sign-off run, whose
# summaries give the flat figures that the flat excerpt must equal
WORST_PATHS_FLAT_TIMING ?= $(patsubst %/,%,$(dir $(WORST_PATHS_TOP_SIGNOFF)))/flat
WORST_PATHS_LEVELS = cpr_tile cpr_top flat
WORST_PATHS_SESSIONS := $(foreach level,$(WORST_PATHS_LEVELS),$(foreach mode,func shift,\
	$(foreach corner,SS FF,$(level)_$(mode)_$(corner))))
# Timer of each level's sessions: OpenSTA, which sign-off runs, for the levels, and the
# layout tool, which the flat flow runs, for flat timing
WORST_PATHS_STA ?= sta
WORST_PATHS_TIMER_cpr_tile = $(WORST_PATHS_STA) -no_splash -exit
WORST_PATHS_TIMER_cpr_top = $(WORST_PATHS_STA) -no_splash -exit
WORST_PATHS_TIMER_flat = $(PNR_RUN)
# Scan shift reads the kit's sequential Liberty from run-time copies without the clock
# gates' arc condition, which sign-off times through (hand-off notes, "Constraints").
WORST_PATHS_GATE_LIBERTY = $(WORST_PATHS_WORK)/liberty

.PHONY: worst-paths

worst-paths: $(foreach session,$(WORST_PATHS_SESSIONS),$(WORST_PATHS_WORK)/$(session).txt)
	python3 scripts/worst_paths.py --work $(WORST_PATHS_WORK) --out $(WORST_PATHS_OUT) \
	    --signoff cpr_tile=$(WORST_PATHS_TILE_SIGNOFF)/report.json \
	    --signoff cpr_top=$(WORST_PATHS_TOP_SIGNOFF)/report.json \
	    --flat-timing $(WORST_PATHS_FLAT_TIMING)

$(WORST_PATHS_GATE_LIBERTY)/copies.txt: flat-always
	mkdir -p $(WORST_PATHS_GATE_LIBERTY)
	rm -f $@
	python3 scripts/gate_liberty.py --platform $(ASAP7_PLATFORM) --out $(WORST_PATHS_GATE_LIBERTY) SS FF > $@.part
	mv $@.part $@

# worst_paths_session LEVEL, MODE, CORNER
define worst_paths_session
$(WORST_PATHS_WORK)/$(1)_$(2)_$(3).txt: flat-always $(if $(filter flat,$(1)),,$(if $(filter shift,$(2)),\
	    $(WORST_PATHS_GATE_LIBERTY)/copies.txt))
	mkdir -p $(WORST_PATHS_WORK)
	rm -f $$@
	WORST_LEVEL=$(1) WORST_MODE=$(2) WORST_CORNER=$(3) WORST_WORK=$(WORST_PATHS_WORK) \
	WORST_TILE_NETLIST=$(WORST_PATHS_TILE_NETLIST) WORST_TILE_SPEF=$(WORST_PATHS_TILE_SPEF) \
	WORST_TOP_NETLIST=$(WORST_PATHS_TOP_NETLIST) WORST_TOP_SPEF=$(WORST_PATHS_TOP_SPEF) \
	WORST_GATE_LIBERTY=$(WORST_PATHS_GATE_LIBERTY) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	ASAP7_PLATFORM=$(ASAP7_PLATFORM) TOP_OUT=$(WORST_PATHS_WORK) \
	TILE_VIEWS=$(WORST_PATHS_TILE_VIEWS) THREADS=$(THREADS) \
	$(WORST_PATHS_TIMER_$(1)) -threads $(THREADS) scripts/worst_paths.tcl > $(WORST_PATHS_WORK)/$(1)_$(2)_$(3).log 2>&1 \
	|| (tail -20 $(WORST_PATHS_WORK)/$(1)_$(2)_$(3).log; exit 1)
endef

$(foreach level,$(WORST_PATHS_LEVELS),$(foreach mode,func shift,$(foreach corner,SS FF,\
	$(eval $(call worst_paths_session,$(level),$(mode),$(corner))))))
