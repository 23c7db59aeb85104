# TOP LEVEL: SYNTHESIS, LAYOUT, CLOCK TREE, ROUTING AND GDS
# Each stage reads the previous stage's database and writes its own under build/top,
# so make restarts from the first stage whose inputs changed. The stages after placement
# carry content stamps, as the tile's do.

TOP_OUT := build/top
# Tile count of the plan; the floorplan script takes any value from 12 to 16.
N_TILES ?= 16
# Starting spine width; global routing demand sets the final one.
TOP_SPINE_UM ?= 64.8
# Abstract views of the hardened tile, written by the tile flow.
TILE_VIEWS ?= build/tile/views
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# The routed tile: its build folder, GDS and clock report
TILE_DIR ?= build/tile
TILE_GDS ?= $(TILE_DIR)/final.gds
TILE_CLOCK_REPORT ?= $(TILE_DIR)/reports/route_summary.txt
# Clock tree delay that the tile's Liberty arcs hold, which the top's tree adds to the
# spine's registers: the tile's measured insertion delay at SS, the mean of its earliest
# and latest register. It is empty, and the clock stage stops, without the tile's report.
# It is read when a recipe runs, so that a build from empty, which makes the tile first,
# finds the report; an empty value handed down by a parent make that looked before the tile
# was built is not kept.
ifeq ($(strip $(TILE_INSERTION_PS)),)
TILE_INSERTION_PS = $(shell awk '/^latency_(min|max)_ss_ps/ {sum += $$2; n++} END {if (n == 2) printf "%.1f", sum / 2}' $(TILE_CLOCK_REPORT) 2>/dev/null)
endif

TOP_RTL := $(filter-out rtl/tile_%.sv,$(wildcard rtl/*.sv))
TOP_FUNC_SDC := constraints/cpr_top.func.sdc
TOP_VIEWS := $(TILE_VIEWS)/cpr_tile.lef $(TILE_VIEWS)/cpr_tile_ss.lib
TOP_COMMON := flow/top/libraries.tcl $(TOP_FUNC_SDC) $(TOP_VIEWS)

# Global placement starts from release 1.0's (flow/base.mk); empty runs the placer.
TOP_GPLACE_START ?= $(BASE_GPLACE_START)
export ASAP7_PLATFORM THREADS N_TILES TOP_SPINE_UM TILE_VIEWS TILE_INSERTION_PS TOP_GPLACE_START
export TOP_OUT
export TOP_NETLIST := $(TOP_OUT)/synth.v

# Runs a stage script and keeps its log; on a failure the log's end is shown.
define top_stage
	mkdir -p $(TOP_OUT)
	$(PNR_RUN) $(1) > $(TOP_OUT)/$(2).log 2>&1 || (tail -40 $(TOP_OUT)/$(2).log; exit 1)
endef

.PHONY: top top-synth top-floorplan top-pins top-pdn top-gplace top-scan top-place \
	top-report top-image top-early top-ci top-summary top-clock top-route top-final \
	top-route-report top-clock-report top-signoff top-ir-sum FORCE

# Release 1.3: the top is release 1.1's routed top with the metal-only patch of 1.2 and 1.3 (flow/eco.mk).
top: top-route eco-checks

top-synth: $(TOP_OUT)/synth.v
top-floorplan: $(TOP_OUT)/1_floorplan.odb
top-pins: $(TOP_OUT)/2_pins.odb
top-pdn: $(TOP_OUT)/3_pdn.odb
top-gplace: $(TOP_OUT)/4_gplace.odb
top-scan: $(TOP_OUT)/5_scan.odb
top-ports: $(TOP_OUT)/5_ports.odb
top-place: $(TOP_OUT)/6_place.odb
top-report: $(TOP_OUT)/7_report.txt
top-image: doc/img/cpr_top_placed.png

# SYNTHESIS
# The tile stays a black box with its Liberty view. Like every stage up to the reports, it
# is redone when the content of its inputs changes, so a fresh checkout or a tile view
# written again with the same content redoes nothing.
# Release 1.1 keeps release 1.0's top netlist: synthesis is timing-driven through the tile's
# view, so it reads the 1.0 tile's SS view (flow/base.mk), rebuilt from its commit, and not
# the 1.1 tile's, whose timing moved by a few picoseconds with the spare cells. The layout
# stages read the 1.1 tile's views.
TOP_SYNTH_TILE_LIB ?= $(BASE_TILE_SS_LIB)
$(TOP_OUT)/synth.stamp: $(TOP_SYNTH_TILE_LIB) FORCE
	+@$(STAMP) $@ $(TOP_RTL) $(TOP_FUNC_SDC) tools/top_synth.tcl $(TOP_SYNTH_TILE_LIB) --text "$(TOOL_VERSIONS)"

$(TOP_OUT)/synth.v: $(TOP_OUT)/synth.stamp
	mkdir -p $(TOP_OUT)
	TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_FUNC_SDC) TILE_LIB=$(TOP_SYNTH_TILE_LIB) \
	$(SYNTH_RUN) tools/top_synth.tcl > $(TOP_OUT)/synth.log 2>&1 || (tail -40 $(TOP_OUT)/synth.log; exit 1)

# LAYOUT STAGES
# top_placed_stage NAME, database read, other inputs, other words
define top_placed_stage
$(TOP_OUT)/$(1).stamp: $(2) $(TOP_VIEWS) FORCE
	+@$$(STAMP) $$@ flow/top/$(1).tcl $(2) $(3) $$(TOP_COMMON) --text "$$(TOOL_VERSIONS) $$(N_TILES) $$(TOP_SPINE_UM) $(4)"

$(TOP_OUT)/$(1).odb: $(TOP_OUT)/$(1).stamp
	$$(call top_stage,flow/top/$(1).tcl,$(1))
endef

$(eval $(call top_placed_stage,1_floorplan,$(TOP_OUT)/synth.v,scripts/floorplan_top.py flow/top/port_rows.tcl))
$(eval $(call top_placed_stage,2_pins,$(TOP_OUT)/1_floorplan.odb,scripts/pins_top.py))
$(eval $(call top_placed_stage,3_pdn,$(TOP_OUT)/2_pins.odb,flow/top/port_rows.tcl))
$(eval $(call top_placed_stage,4_gplace,$(TOP_OUT)/3_pdn.odb $(TOP_GPLACE_START)))
$(eval $(call top_placed_stage,5_scan,$(TOP_OUT)/4_gplace.odb,flow/top/scan_order.txt))
# Stages 6, 8 and 9 also time the tile pins at the tile's budgets, read from its constraints.
TOP_BUDGETS := flow/top/tile_budgets.tcl constraints/cpr_tile.func.sdc
$(eval $(call top_placed_stage,5_ports,$(TOP_OUT)/5_scan.odb,flow/top/port_rows.tcl scripts/port_buffer_places.py $(TOP_OUT)/floorplan.tcl))
$(eval $(call top_placed_stage,6_place,$(TOP_OUT)/5_ports.odb,$(TOP_BUDGETS) flow/spares.tcl $(TOP_OUT)/floorplan.tcl,$$(TILE_INSERTION_PS)))

$(TOP_OUT)/7_report.txt: $(TOP_OUT)/6_place.odb flow/top/7_report.tcl scripts/check_channels.py scripts/check_aspect.py $(TOP_COMMON)
	$(call top_stage,flow/top/7_report.tcl,7_report)

# PICTURE OF THE PLACED TOP
doc/img/cpr_top_placed.png: $(TOP_OUT)/6_place.odb flow/top/image.tcl
	mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/top/image.tcl > $(TOP_OUT)/image.log 2>&1 \
	|| (tail -20 $(TOP_OUT)/image.log; exit 1)
	convert $(TOP_OUT)/placed_full.png -resize 1200x -colors 64 $@

# EARLY SIGN-OFF
# On the placed DEF after a full build; in CI on the synthesized netlist.
top-early: $(TOP_OUT)/6_place.odb
	signoff run signoff/cpr_top.toml --early $(TOP_OUT)/6_place.def --out $(TOP_OUT)/so_early

top-ci: $(TOP_OUT)/synth.v
	signoff run signoff/cpr_top.toml --early $(TOP_OUT)/synth.v --out $(TOP_OUT)/so_early_synth

EARLY_CHECKS += top-ci

# OUTLINE AND ASPECT RATIO FOR 12 TO 16 TILES
top-summary: $(TILE_VIEWS)/cpr_tile.lef
	python3 scripts/floorplan_top.py --lef $(TILE_VIEWS)/cpr_tile.lef --spine $(TOP_SPINE_UM) --summary

# LAYOUT STAGES AFTER PLACEMENT
STAMP ?= python3 scripts/stamp.py
TOP_ROUTE_COMMON := flow/top/libraries.tcl $(TOP_FUNC_SDC) constraints/cpr_top.shift.sdc $(TOP_VIEWS) \
	$(TILE_VIEWS)/cpr_tile_ff.lib

top-clock: $(TOP_OUT)/8_clock.odb
top-route: $(TOP_OUT)/final.gds top-route-report top-clock-report doc/img/cpr_top_routed.png doc/img/cpr_top_eco_closeup.png
top-final: $(TOP_OUT)/final.gds

# top_routed_stage NAME, database written, database read, other inputs
define top_routed_stage
$(TOP_OUT)/$(1).stamp: $(3) $(4) $$(TOP_ROUTE_COMMON) FORCE
	+@$$(STAMP) $$@ flow/top/$(1).tcl $(3) $(4) $$(TOP_ROUTE_COMMON) --text "$$(TOOL_VERSIONS) $$(TILE_INSERTION_PS)"

$(TOP_OUT)/$(2): $(TOP_OUT)/$(1).stamp
	$$(call top_stage,flow/top/$(1).tcl,$(1))
endef

$(eval $(call top_routed_stage,8_clock,8_clock.odb,$(TOP_OUT)/6_place.odb,$(TILE_CLOCK_REPORT) $(TOP_BUDGETS)))
$(eval $(call top_routed_stage,9_global_route,9_global_route.odb,$(TOP_OUT)/8_clock.odb,$(TOP_BUDGETS) flow/top/hold_margins.tcl))
$(eval $(call top_routed_stage,10_detail_route,10_detail_route.odb,$(TOP_OUT)/9_global_route.odb))
# Release 1.3: the final database is release 1.1's routed top with the metal-only patch of
# 1.2 and 1.3 (flow/eco.mk); stages 1 to 10 and 1.1's final stage run in the rebuild of 1.1.

$(TOP_OUT)/final.def $(TOP_OUT)/final.v: $(TOP_OUT)/final.odb

# GDS
# Streamed from the final DEF with the platform's layer map, the kit's cell layouts and
# the routed tile's GDS.
TOP_LEFS := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TILE_VIEWS)/cpr_tile.lef
TOP_CELL_GDS := $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# The final stage writes the DEF with its database, so the GDS follows the database: a
# file that make only sees change behind another's recipe would not remake it.
$(TOP_OUT)/final_gds.stamp: $(TOP_OUT)/final.odb $(TILE_GDS) FORCE
	+@$(STAMP) $@ scripts/gds_merge.py $(TOP_OUT)/final.def $(TILE_GDS) $(TILE_VIEWS)/cpr_tile.lef

$(TOP_OUT)/final.gds: $(TOP_OUT)/final_gds.stamp
	python3 scripts/gds_merge.py --def $(TOP_OUT)/final.def --lyt $(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	    --lef $(TOP_LEFS) --gds $(TOP_CELL_GDS) $(TILE_GDS) --out $@

# REPORTS OF THE ROUTED TOP
# Extraction, then setup at SS and hold at FF, one session per mode
top-route-report: $(TOP_OUT)/12_func_summary.txt $(TOP_OUT)/12_shift_summary.txt
	cat $^

# The stamps of the pattern rules are kept, as every stage's are.
.NOTINTERMEDIATE: $(TOP_OUT)/12_%.stamp $(TOP_OUT)/clock_arrivals_%.stamp

$(TOP_OUT)/12_%.stamp: $(TOP_OUT)/final.odb FORCE
	+@$(STAMP) $@ flow/top/12_route_report.tcl constraints/cpr_top.$*.sdc $(TOP_OUT)/final.odb $(TOP_ROUTE_COMMON) \
	    --text "$(TOOL_VERSIONS) $(TILE_INSERTION_PS)"

$(TOP_OUT)/12_%_summary.txt: $(TOP_OUT)/12_%.stamp
	TOP_MODE=$* $(PNR_RUN) flow/top/12_route_report.tcl > $(TOP_OUT)/12_route_report_$*.log 2>&1 \
	|| (tail -40 $(TOP_OUT)/12_route_report_$*.log; exit 1)

# Insertion delay and skew across the hierarchy, from flat timing with each tile's own
# netlist and extraction, checked against the specification's 590 ps and 100 ps. The
# static timer reads the hierarchy, about seven minutes a corner.
STA_RUN ?= sta -exit -no_init
top-clock-report: $(TOP_OUT)/clock_arrivals_ss.txt $(TOP_OUT)/clock_arrivals_ff.txt scripts/clock_report.py
	python3 scripts/clock_report.py $(TOP_OUT)/clock_arrivals_ss.txt $(TOP_OUT)/clock_arrivals_ff.txt \
	    --tiles $(N_TILES) --max-insertion 590 --max-skew 100 > $(TOP_OUT)/clock_report.txt; \
	status=$$?; cat $(TOP_OUT)/clock_report.txt; exit $$status

# The functional report writes the top's extraction (final_func.spef) that this reads.
$(TOP_OUT)/clock_arrivals_%.stamp: $(TOP_OUT)/12_func_summary.txt $(TILE_DIR)/final.v $(TILE_DIR)/final.spef FORCE
	+@$(STAMP) $@ flow/top/clock_report.tcl $(TOP_FUNC_SDC) $(TOP_OUT)/final.v $(TOP_OUT)/final_func.spef \
	    $(TILE_DIR)/final.v $(TILE_DIR)/final.spef --text "$(N_TILES)"

$(TOP_OUT)/clock_arrivals_%.txt: $(TOP_OUT)/clock_arrivals_%.stamp
	TOP_CORNER=$$(echo $* | tr a-z A-Z) TILE_BUILD=$(TILE_DIR) $(STA_RUN) flow/top/clock_report.tcl \
	    > $(TOP_OUT)/clock_report_$*.log 2>&1 || (tail -40 $(TOP_OUT)/clock_report_$*.log; exit 1)

# PICTURE OF THE ROUTED TOP
doc/img/cpr_top_routed.png: $(TOP_OUT)/final.odb flow/top/image.tcl
	mkdir -p doc/img
	TOP_PICTURE_DEF=$(TOP_OUT)/final.def TOP_PICTURE=$(TOP_OUT)/routed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/top/image.tcl > $(TOP_OUT)/image_routed.log 2>&1 \
	    || (tail -20 $(TOP_OUT)/image_routed.log; exit 1)
	convert $(TOP_OUT)/routed_full.png -resize 1000x -colors 64 $@

# SIGN-OFF OF THE ROUTED TOP
# Every check, about an hour and a half (the deck alone takes 90 minutes on the whole
# die); then the IR sum of both levels, which needs the tile's own whole run.
TOP_SIGNOFF ?= $(TOP_OUT)/so_full
top-signoff: $(TOP_OUT)/final.odb $(TOP_OUT)/final.gds
	signoff run -j $(THREADS) signoff/cpr_top.toml --out $(TOP_SIGNOFF)

TILE_SIGNOFF ?= $(TILE_DIR)/so_full

top-ir-sum:
	python3 scripts/ir_sum.py --top $(TOP_SIGNOFF) --tile $(TILE_SIGNOFF) --volts 0.7 --limit 3

# PORT REACH OF THE ROUTED TOP
# Distance from each port's pin to its first cell, or to its driver for an output. The
# table is kept whatever the verdict; the target fails with the script. Limits: every data
# input drives one cell within 20 um of its pin, and so does each clock root (the tree's
# first stage). Outputs keep their drivers in the spine's rows, whose east edge stands
# 163.4 um from the east pins across the margin and two tile columns: the outputs' models,
# transitions and budgets hold there (run handoff-4), and 175 um catches a driver that
# strays beyond the spine.
PORT_REACH_INPUT_UM = 20
PORT_REACH_CLOCK_UM = 20
PORT_REACH_OUTPUT_UM = 175
PORT_REACH_LEFS := $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TILE_VIEWS)/cpr_tile.lef

.PHONY: port-reach
port-reach: $(TOP_OUT)/final.def $(TILE_VIEWS)/cpr_tile.lef scripts/port_reach.py
	python3 scripts/port_reach.py --def $(TOP_OUT)/final.def --lef $(PORT_REACH_LEFS) \
	    --input-limit $(PORT_REACH_INPUT_UM) --clock-limit $(PORT_REACH_CLOCK_UM) \
	    --output-limit $(PORT_REACH_OUTPUT_UM) > $(TOP_OUT)/port_reach.txt; \
	status=$$?; cat $(TOP_OUT)/port_reach.txt; exit $$status

# V4 SPACING AT THE TILES' PINS
# Sign-off's deck reads 244 of the top's 1,216 windows a run. This check reads the whole
# GDS: every V4 shape within 1 um of a pin of each of the 16 tiles is measured against the
# others, and a pair under the deck's 33 nm fails (scripts/check_pin_cuts.py; it found 12
# such pairs on a top before the tile's pin band, run record "V4 spacing at the tile pins").
PIN_CUTS_SPACE_UM = 0.033

.PHONY: pin-cuts
pin-cuts: $(TOP_OUT)/final.gds $(TOP_OUT)/final.def $(TILE_VIEWS)/cpr_tile.lef scripts/check_pin_cuts.py
	python3 scripts/check_pin_cuts.py --gds $(TOP_OUT)/final.gds --lef $(TILE_VIEWS)/cpr_tile.lef \
	    --def $(TOP_OUT)/final.def --lyt $(ASAP7_PLATFORM)/KLayout/asap7.lyt --layer V4 \
	    --space $(PIN_CUTS_SPACE_UM) > $(TOP_OUT)/pin_cuts.txt; \
	status=$$?; cat $(TOP_OUT)/pin_cuts.txt; exit $$status

FORCE:
