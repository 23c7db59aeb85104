# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both levels, collected
# under build/handoff. The routed tile and top are read, never rebuilt: their flows run
# first, and a missing input stops the target.

HANDOFF ?= build/handoff
# Folder of the routed top: final.def, final.gds, final.v and final_func.spef
TOP_FINAL ?= build/top
HANDOFF_TILE ?= build/tile
HANDOFF_TILE_VIEWS ?= $(HANDOFF_TILE)/views
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
STAMP ?= python3 scripts/stamp.py

# INPUTS
# Named only in recipes, so that make never runs the tile or top flow from here.
HANDOFF_TILE_INPUTS = $(HANDOFF_TILE)/final.gds $(HANDOFF_TILE)/final.v \
	$(HANDOFF_TILE_VIEWS)/cpr_tile.lef $(HANDOFF_TILE_VIEWS)/cpr_tile.spef \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_TILE_VIEWS)/cpr_tile_$(c).lib)
HANDOFF_TOP_INPUTS = $(TOP_FINAL)/final.def $(TOP_FINAL)/final.gds $(TOP_FINAL)/final.v \
	$(TOP_FINAL)/final_func.spef
HANDOFF_INPUTS = $(HANDOFF_TILE_INPUTS) $(HANDOFF_TOP_INPUTS)
HANDOFF_SDC = $(foreach level,cpr_tile cpr_top,$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc))

# OUTPUTS
HANDOFF_TILE_FILES = $(addprefix $(HANDOFF)/cpr_tile,.gds .lef .v .spef _pins.txt) \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/cpr_tile_$(c).lib)
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF)/cpr_top,.gds .lef .v .spef) \
	$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/cpr_top_$(c).lib)
HANDOFF_SDC_FILES = $(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_SDC)))
HANDOFF_FILES = $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_SDC_FILES)

.PHONY: handoff FORCE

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
$(eval $(call handoff_copy,cpr_tile.spef,$(HANDOFF_TILE_VIEWS)/cpr_tile.spef))
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,cpr_tile_$(c).lib,$(HANDOFF_TILE_VIEWS)/cpr_tile_$(c).lib)))
$(eval $(call handoff_copy,cpr_top.gds,$(TOP_FINAL)/final.gds))
$(eval $(call handoff_copy,cpr_top.v,$(TOP_FINAL)/final.v))
$(eval $(call handoff_copy,cpr_top.spef,$(TOP_FINAL)/final_func.spef))

# Constraints of each level and mode, as the flow and sign-off read them
$(HANDOFF)/%.sdc: constraints/%.sdc | $(HANDOFF)
	cp $< $@

# TILE PIN ORDER
$(HANDOFF)/cpr_tile_pins.txt: $(HANDOFF)/cpr_tile.lef scripts/tile_pin_order.py
	python3 scripts/tile_pin_order.py $(HANDOFF)/cpr_tile.lef $@

# TOP VIEWS
# Functional constraints without set_driving_cell, which the timing model would count
# into every arc.
$(HANDOFF)/work/cpr_top.views.sdc: FORCE | $(HANDOFF)/work
	python3 scripts/sdc_variant.py constraints/cpr_top.func.sdc $@ --drop '^set_driving_cell '

$(HANDOFF)/work/top_views.stamp: $(HANDOFF)/work/inputs.stamp $(HANDOFF)/work/cpr_top.views.sdc FORCE
	@$(STAMP) $@ flow/handoff/top_views.tcl flow/top/libraries.tcl $(HANDOFF)/work/inputs.stamp \
	    $(HANDOFF)/work/cpr_top.views.sdc --text "$(TOOL_VERSIONS)"

# One session for each corner, one at a time; the SS session also writes the LEF.
$(HANDOFF)/cpr_top_%.lib: $(HANDOFF)/work/top_views.stamp
	HANDOFF_CORNER=$$(echo $* | tr a-z A-Z) HANDOFF_OUT=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/work/cpr_top.views.sdc \
	    TOP_FINAL=$(TOP_FINAL) TOP_OUT=$(TOP_FINAL) TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	    ASAP7_PLATFORM=$(ASAP7_PLATFORM) THREADS=$(THREADS) \
	    $(PNR_RUN) -threads $(THREADS) flow/handoff/top_views.tcl \
	    > $(HANDOFF)/work/top_views_$*.log 2>&1 || (tail -30 $(HANDOFF)/work/top_views_$*.log; exit 1)
	test -s $@

$(HANDOFF)/cpr_top_tt.lib: | $(HANDOFF)/cpr_top_ss.lib
$(HANDOFF)/cpr_top_ff.lib: | $(HANDOFF)/cpr_top_tt.lib

$(HANDOFF)/cpr_top.lef: $(HANDOFF)/cpr_top_ss.lib
	test -s $@

FORCE:
