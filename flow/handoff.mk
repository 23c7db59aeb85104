# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, collected
# under build/handoff. The routed tile and top are read, never rebuilt: their flows run
# first, and a missing input stops the target.

HANDOFF ?= build/handoff
# Folder of the routed top: final.def, final.gds and final.v
TOP_FINAL ?= build/top
HANDOFF_TILE ?= build/tile
HANDOFF_TILE_VIEWS ?= $(HANDOFF_TILE)/views
# Whole sign-off runs of the two layouts. Their extraction is handed over, and their
# figures are what the hand-off constraints are held to.
HANDOFF_TILE_SIGNOFF ?= build/signoff/cpr_tile
HANDOFF_TOP_SIGNOFF ?= build/signoff/cpr_top
# Sign-off's extraction sets the kit's via resistances, which the flow's own (final.spef,
# final_func.spef) leaves out; one file serves every corner. Either can be named here,
# and a check stops the target when it is not of the layout handed over.
HANDOFF_TILE_SPEF ?= $(HANDOFF_TILE_SIGNOFF)/parasitics/SS.spef
HANDOFF_TOP_SPEF ?= $(HANDOFF_TOP_SIGNOFF)/parasitics/SS.spef
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_LEVELS = cpr_tile cpr_top
STAMP ?= python3 scripts/stamp.py
# Static timer that proves the hand-off constraints and compares the timing models
HANDOFF_STA ?= sta

# INPUTS
# Named only in recipes, so that make never runs the tile or top flow from here.
HANDOFF_TILE_INPUTS = $(HANDOFF_TILE)/final.gds $(HANDOFF_TILE)/final.v $(HANDOFF_TILE)/final.odb \
	$(HANDOFF_TILE)/final.def \
	$(HANDOFF_TILE_VIEWS)/cpr_tile.lef $(HANDOFF_TILE_SPEF) \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/cpr_tile_$(c).lib)
HANDOFF_TOP_INPUTS = $(TOP_FINAL)/final.def $(TOP_FINAL)/final.gds $(TOP_FINAL)/final.v \
	$(HANDOFF_TOP_SPEF)
HANDOFF_INPUTS = $(HANDOFF_TILE_INPUTS) $(HANDOFF_TOP_INPUTS)

# OUTPUTS
HANDOFF_TILE_FILES = $(addprefix $(HANDOFF)/cpr_tile,.gds .lef .v .spef _pins.txt) \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/cpr_tile_$(c).lib)
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF)/cpr_top,.gds .lef .v .spef) \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/cpr_top_$(c).lib)
HANDOFF_SDC_FILES = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(mode)_$(c).sdc)))
HANDOFF_FILES = $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_SDC_FILES)

.PHONY: handoff handoff-sdc-check handoff-liberty-compare FORCE

handoff: $(HANDOFF_FILES)
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	    test -s $$file || { echo "handoff: $$file is missing or empty" >&2; missing=1; }; \
	done; \
	test $$missing = 0 && ls -l $(HANDOFF_FILES)

$(HANDOFF) $(HANDOFF)/work:
	mkdir -p $@

# Every input present and not empty; the stamp changes when any of them changes.
$(HANDOFF)/work/inputs.stamp: FORCE | $(HANDOFF)/work
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	    test -s $$file || { echo "handoff: input $$file is missing or empty" >&2; missing=1; }; \
	done; \
	test $$missing = 0
	@$(STAMP) $@ $(HANDOFF_INPUTS)

# COPIES
# handoff_copy TARGET, SOURCE
define handoff_copy
$(HANDOFF)/$(1): $(HANDOFF)/work/inputs.stamp
	cp $(2) $$@
endef

$(eval $(call handoff_copy,cpr_tile.gds,$(HANDOFF_TILE)/final.gds))
$(eval $(call handoff_copy,cpr_tile.v,$(HANDOFF_TILE)/final.v))
$(eval $(call handoff_copy,cpr_tile.lef,$(HANDOFF_TILE_VIEWS)/cpr_tile.lef))
$(HANDOFF)/cpr_tile.spef: $(HANDOFF)/work/cpr_tile_spef_match.txt
	cp $(HANDOFF_TILE_SPEF) $@
# TILE VIEWS
# The tile's timing models, written from the extraction handed over (flow/handoff/tile_views.tcl),
# one session for each corner, one at a time.
$(HANDOFF)/work/cpr_tile.views.sdc: FORCE | $(HANDOFF)/work
	python3 scripts/sdc_variant.py constraints/cpr_tile.func.sdc $@ --drop '^set_driving_cell '

$(HANDOFF)/work/tile_views.stamp: $(HANDOFF)/work/cpr_tile_spef_match.txt $(HANDOFF)/work/cpr_tile.views.sdc FORCE
	@$(STAMP) $@ flow/handoff/tile_views.tcl flow/tile/setup.tcl $(HANDOFF)/work/inputs.stamp \
	    $(HANDOFF)/work/cpr_tile.views.sdc --text "$(TOOL_VERSIONS)"

$(HANDOFF)/cpr_tile_%.lib: $(HANDOFF)/work/tile_views.stamp
	TILE_CORNER=$$(echo $* | tr a-z A-Z) HANDOFF_OUT=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/work/cpr_tile.views.sdc \
	    HANDOFF_SPEF=$(HANDOFF_TILE_SPEF) HANDOFF_TILE_DB=$(HANDOFF_TILE)/final.odb TILE_BUILD=$(HANDOFF_TILE) \
	    ASAP7_PLATFORM=$(ASAP7_PLATFORM) THREADS=$(THREADS) \
	    $(PNR_RUN) -threads $(THREADS) flow/handoff/tile_views.tcl \
	    > $(HANDOFF)/work/tile_views_$*.log 2>&1 || (tail -30 $(HANDOFF)/work/tile_views_$*.log; exit 1)
	test -s $@

$(HANDOFF)/cpr_tile_tt.lib: | $(HANDOFF)/cpr_tile_ss.lib
$(HANDOFF)/cpr_tile_ff.lib: | $(HANDOFF)/cpr_tile_tt.lib
$(eval $(call handoff_copy,cpr_top.gds,$(TOP_FINAL)/final.gds))
$(eval $(call handoff_copy,cpr_top.v,$(TOP_FINAL)/final.v))
$(HANDOFF)/cpr_top.spef: $(HANDOFF)/work/cpr_top_spef_match.txt
	cp $(HANDOFF_TOP_SPEF) $@

# The extraction holds exactly the routed nets of the layout handed over.
$(HANDOFF)/work/cpr_tile_spef_match.txt: $(HANDOFF)/work/inputs.stamp scripts/handoff_spef_match.py
	python3 scripts/handoff_spef_match.py $(HANDOFF_TILE)/final.def $(HANDOFF_TILE_SPEF) $@

$(HANDOFF)/work/cpr_top_spef_match.txt: $(HANDOFF)/work/inputs.stamp scripts/handoff_spef_match.py
	python3 scripts/handoff_spef_match.py $(TOP_FINAL)/final.def $(HANDOFF_TOP_SPEF) $@

# TILE PIN ORDER
$(HANDOFF)/cpr_tile_pins.txt: $(HANDOFF)/cpr_tile.lef scripts/tile_pin_order.py
	python3 scripts/tile_pin_order.py $(HANDOFF)/cpr_tile.lef $@

# CONSTRAINTS
# The project's SDC takes the port delays' clock arrival from the sign-off command's
# procedures. Each level's arrivals are measured at each corner on its routed database
# and the extraction handed over, and typed into a copy of each mode's SDC for that corner.
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# handoff_arrivals LEVEL, CORNER
define handoff_arrivals
$(HANDOFF)/work/clock_arrival_$(1)_$(2).tsv: $(HANDOFF)/work/$(1)_spef_match.txt flow/handoff/clock_arrival.tcl \
	    constraints/$(1).func.sdc
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(call handoff_upper,$(2)) HANDOFF_ARRIVALS=$$@ \
	    HANDOFF_SPEF=$(if $(filter cpr_top,$(1)),$(HANDOFF_TOP_SPEF),$(HANDOFF_TILE_SPEF)) \
	    TOP_FINAL=$(TOP_FINAL) TOP_OUT=$(TOP_FINAL) TILE_BUILD=$(HANDOFF_TILE) TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	    ASAP7_PLATFORM=$(ASAP7_PLATFORM) THREADS=$(THREADS) \
	    $(PNR_RUN) -threads $(THREADS) flow/handoff/clock_arrival.tcl \
	    > $(HANDOFF)/work/clock_arrival_$(1)_$(2).log 2>&1 \
	    || (rm -f $$@; tail -30 $(HANDOFF)/work/clock_arrival_$(1)_$(2).log; exit 1)
endef

# handoff_sdc LEVEL, MODE, CORNER
define handoff_sdc
$(HANDOFF)/$(1)_$(2)_$(3).sdc: constraints/$(1).$(2).sdc $(HANDOFF)/work/clock_arrival_$(1)_$(3).tsv \
	    scripts/handoff_sdc.py | $(HANDOFF)
	python3 scripts/handoff_sdc.py constraints/$(1).$(2).sdc $(HANDOFF)/work/clock_arrival_$(1)_$(3).tsv \
	    $(call handoff_upper,$(3)) $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach c,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_arrivals,$(level),$(c)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc,$(level),$(mode),$(c))))))

# TOP VIEWS
# Functional constraints without set_driving_cell, which the timing model would count
# into every arc.
$(HANDOFF)/work/cpr_top.views.sdc: FORCE | $(HANDOFF)/work
	python3 scripts/sdc_variant.py constraints/cpr_top.func.sdc $@ --drop '^set_driving_cell '

$(HANDOFF)/work/top_views.stamp: $(HANDOFF)/work/cpr_top_spef_match.txt $(HANDOFF)/work/cpr_top.views.sdc FORCE
	@$(STAMP) $@ flow/handoff/top_views.tcl tools/timing_model.tcl flow/top/libraries.tcl $(HANDOFF)/work/inputs.stamp \
	    $(HANDOFF)/work/cpr_top.views.sdc --text "$(TOOL_VERSIONS)"

# One session for each corner, one at a time; the SS session also writes the LEF.
$(HANDOFF)/cpr_top_%.lib: $(HANDOFF)/work/top_views.stamp
	HANDOFF_CORNER=$$(echo $* | tr a-z A-Z) HANDOFF_OUT=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/work/cpr_top.views.sdc \
	    HANDOFF_SPEF=$(HANDOFF_TOP_SPEF) TOP_FINAL=$(TOP_FINAL) TOP_OUT=$(TOP_FINAL) TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	    ASAP7_PLATFORM=$(ASAP7_PLATFORM) THREADS=$(THREADS) \
	    $(PNR_RUN) -threads $(THREADS) flow/handoff/top_views.tcl \
	    > $(HANDOFF)/work/top_views_$*.log 2>&1 || (tail -30 $(HANDOFF)/work/top_views_$*.log; exit 1)
	test -s $@

$(HANDOFF)/cpr_top_tt.lib: | $(HANDOFF)/cpr_top_ss.lib
$(HANDOFF)/cpr_top_ff.lib: | $(HANDOFF)/cpr_top_tt.lib

$(HANDOFF)/cpr_top.lef: $(HANDOFF)/cpr_top_ss.lib
	test -s $@

# CHECKS OF THE VIEWS
# Each hand-off SDC in plain OpenSTA with the hand-off netlist, extraction and Liberty,
# against the worst slacks of the named sign-off runs (their report.json).
HANDOFF_TILE_REPORT ?= $(HANDOFF_TILE_SIGNOFF)/report.json
HANDOFF_TOP_REPORT ?= $(HANDOFF_TOP_SIGNOFF)/report.json
HANDOFF_CHECK_TOLERANCE_PS ?= 3
handoff-sdc-check: handoff
	python3 scripts/handoff_sdc_check.py --handoff $(HANDOFF) --sta $(HANDOFF_STA) --threads $(THREADS) \
	    --report cpr_tile=$(HANDOFF_TILE_REPORT) --report cpr_top=$(HANDOFF_TOP_REPORT) \
	    --tolerance-ps $(HANDOFF_CHECK_TOLERANCE_PS) --out $(HANDOFF)/work/sdc_check

# Each timing model against the flat timing of its level at its corner
handoff-liberty-compare: handoff
	python3 scripts/liberty_compare.py --handoff $(HANDOFF) --sta $(HANDOFF_STA) --threads $(THREADS) \
	    --out $(HANDOFF)/work/liberty_compare

FORCE:
