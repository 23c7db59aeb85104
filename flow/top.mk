# TOP LEVEL: SYNTHESIS AND LAYOUT THROUGH PLACEMENT
# Each stage reads the previous stage's database and writes its own under build/top,
# so make restarts from the first stage whose inputs changed.

TOP_OUT := build/top
# Tile count of the plan; the floorplan script takes any value from 12 to 16.
N_TILES ?= 16
# Starting spine width; global routing demand sets the final one.
TOP_SPINE_UM ?= 64.8
# Abstract views of the hardened tile, written by the tile flow.
TILE_VIEWS ?= build/tile/views
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# Clock tree delay that the tile's Liberty arcs hold: 0 for views of the placed tile
# (ideal clocks), its measured insertion delay for views of the tile after its tree.
TILE_INSERTION_PS ?= 0

TOP_RTL := $(filter-out rtl/tile_%.sv,$(wildcard rtl/*.sv))
TOP_FUNC_SDC := constraints/cpr_top.func.sdc
TOP_VIEWS := $(TILE_VIEWS)/cpr_tile.lef $(TILE_VIEWS)/cpr_tile_ss.lib
TOP_COMMON := flow/top/libraries.tcl $(TOP_FUNC_SDC) $(TOP_VIEWS)

export ASAP7_PLATFORM THREADS N_TILES TOP_SPINE_UM TILE_VIEWS TILE_INSERTION_PS
export TOP_OUT
export TOP_NETLIST := $(TOP_OUT)/synth.v

# Runs a stage script and keeps its log; on a failure the log's end is shown.
define top_stage
	mkdir -p $(TOP_OUT)
	$(PNR_RUN) $(1) > $(TOP_OUT)/$(2).log 2>&1 || (tail -40 $(TOP_OUT)/$(2).log; exit 1)
endef

.PHONY: top top-synth top-floorplan top-pins top-pdn top-gplace top-scan top-place \
	top-report top-image top-early top-ci top-summary

top: top-report top-image top-early

top-synth: $(TOP_OUT)/synth.v
top-floorplan: $(TOP_OUT)/1_floorplan.odb
top-pins: $(TOP_OUT)/2_pins.odb
top-pdn: $(TOP_OUT)/3_pdn.odb
top-gplace: $(TOP_OUT)/4_gplace.odb
top-scan: $(TOP_OUT)/5_scan.odb
top-place: $(TOP_OUT)/6_place.odb
top-report: $(TOP_OUT)/7_report.txt
top-image: doc/img/cpr_top_placed.png

# SYNTHESIS
# The tile stays a black box with its Liberty view.
$(TOP_OUT)/synth.v: $(TOP_RTL) $(TOP_FUNC_SDC) tools/top_synth.tcl $(TILE_VIEWS)/cpr_tile_ss.lib
	mkdir -p $(TOP_OUT)
	TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_FUNC_SDC) TILE_LIB=$(TILE_VIEWS)/cpr_tile_ss.lib \
	$(SYNTH_RUN) tools/top_synth.tcl > $(TOP_OUT)/synth.log 2>&1 || (tail -40 $(TOP_OUT)/synth.log; exit 1)

# LAYOUT STAGES
$(TOP_OUT)/1_floorplan.odb: $(TOP_OUT)/synth.v flow/top/1_floorplan.tcl scripts/floorplan_top.py $(TOP_COMMON)
	$(call top_stage,flow/top/1_floorplan.tcl,1_floorplan)

$(TOP_OUT)/2_pins.odb: $(TOP_OUT)/1_floorplan.odb flow/top/2_pins.tcl scripts/pins_top.py $(TOP_COMMON)
	$(call top_stage,flow/top/2_pins.tcl,2_pins)

$(TOP_OUT)/3_pdn.odb: $(TOP_OUT)/2_pins.odb flow/top/3_pdn.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/3_pdn.tcl,3_pdn)

$(TOP_OUT)/4_gplace.odb: $(TOP_OUT)/3_pdn.odb flow/top/4_gplace.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/4_gplace.tcl,4_gplace)

$(TOP_OUT)/5_scan.odb: $(TOP_OUT)/4_gplace.odb flow/top/5_scan.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/5_scan.tcl,5_scan)

$(TOP_OUT)/6_place.odb: $(TOP_OUT)/5_scan.odb flow/top/6_place.tcl $(TOP_COMMON)
	$(call top_stage,flow/top/6_place.tcl,6_place)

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
