# TILE FLOW
# Synthesis, floorplan, scan, power grid, placement, clock tree and routing of cpr_tile,
# then its GDS, reports, abstract views and pictures. Each stage reads the previous
# stage's database.

TILE ?= build/tile
TILE_RTL ?= $(wildcard rtl/*_pkg.sv) $(sort $(wildcard rtl/tile_*.sv)) rtl/cpr_tile.sv rtl/cpr_cg.sv
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TILE_LEFS = $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_FUNC_SDC = constraints/cpr_tile.func.sdc
TILE_CORNERS = ss tt ff

# Abstract views of the routed tile, read by the top flow
TILE_VIEW_LEF = $(TILE)/views/cpr_tile.lef
TILE_VIEW_LIBS = $(foreach c,$(TILE_CORNERS),$(TILE)/views/cpr_tile_$(c).lib)

export TILE_BUILD = $(TILE)
export ASAP7_PLATFORM
export THREADS

STAMP ?= python3 scripts/stamp.py

.PHONY: tile synth-tile tile-floorplan tile-gpl tile-place tile-report tile-views tile-picture \
        tile-cts tile-route tile-final tile-route-report tile-checks tile-pin-reach tile-early tile-ci \
        tile-signoff FORCE

tile: tile-place tile-report tile-final tile-route-report tile-views tile-checks tile-pin-reach tile-picture
synth-tile: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-gpl: $(TILE)/scan_stitch.odb
tile-place: $(TILE)/place.odb
tile-report: $(TILE)/reports/place_summary.txt $(TILE)/reports/place_paths_by_stage.txt
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/detail_route.odb
tile-final: $(TILE)/final.odb
tile-route-report: $(TILE)/reports/route_summary.txt $(TILE)/reports/route_paths_by_stage.txt
tile-views: $(TILE_VIEW_LIBS) $(TILE_VIEW_LEF) $(TILE)/views/cpr_tile.spef
tile-picture: doc/img/cpr_tile_placed.png doc/img/cpr_tile_routed.png

$(TILE) $(TILE)/logs:
	mkdir -p $@

# SYNTHESIS
$(TILE)/synth.stamp: FORCE | $(TILE)
	+@$(STAMP) $@ $(TILE_RTL) $(TILE_SYNTH_SCRIPT) $(TILE_FUNC_SDC) --text "$(TOOL_VERSIONS)"

$(TILE)/synth.v: $(TILE)/synth.stamp | $(TILE)/logs
	SYNTH_TOP=cpr_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_FUNC_SDC) SYNTH_OUT=$(TILE) \
	    $(SYNTH_RUN) $(TILE_SYNTH_SCRIPT) > $(TILE)/logs/synth.log 2>&1 || (tail -30 $(TILE)/logs/synth.log; exit 1)
	@grep -E "FLOW-040" $(TILE)/logs/synth.log || true

# DERIVED INPUTS
# Cheap to make, so made every time; the stamps below look only at their content.
$(TILE)/flow.sdc: FORCE | $(TILE)
	python3 scripts/sdc_variant.py $(TILE_FUNC_SDC) $@ --drop '^set_case_analysis .*scan_en'

$(TILE)/views.sdc: FORCE | $(TILE)
	python3 scripts/sdc_variant.py $(TILE_FUNC_SDC) $@ --drop '^set_driving_cell '

$(TILE)/floorplan_plan.tcl: $(TILE)/synth.v FORCE
	python3 scripts/tile_floorplan.py --netlist $(TILE)/synth.v --lef $(TILE_LEFS) --out $@

# LAYOUT STAGES
# tile_stage NAME, inputs made by make, other inputs
define tile_stage
$(TILE)/$(1).stamp: $(2) FORCE | $(TILE)
	+@$$(STAMP) $$@ flow/tile/setup.tcl flow/tile/$(1).tcl $(2) $(3) --text "$$(TOOL_VERSIONS)"

$(TILE)/$(1).odb: $(TILE)/$(1).stamp | $(TILE)/logs
	$$(PNR_RUN) -threads $$(THREADS) flow/tile/$(1).tcl > $(TILE)/logs/$(1).log 2>&1 || (tail -30 $(TILE)/logs/$(1).log; exit 1)
endef

$(eval $(call tile_stage,floorplan,$(TILE)/synth.v $(TILE)/floorplan_plan.tcl))
$(eval $(call tile_stage,scan_swap,$(TILE)/floorplan.odb))
$(eval $(call tile_stage,power_grid,$(TILE)/scan_swap.odb))
$(eval $(call tile_stage,global_place,$(TILE)/power_grid.odb $(TILE)/flow.sdc))
$(eval $(call tile_stage,scan_stitch,$(TILE)/global_place.odb))
$(eval $(call tile_stage,place,$(TILE)/scan_stitch.odb $(TILE)/flow.sdc))
$(eval $(call tile_stage,cts,$(TILE)/place.odb $(TILE)/flow.sdc,flow/spares.tcl))
$(eval $(call tile_stage,global_route,$(TILE)/cts.odb $(TILE)/flow.sdc))
$(eval $(call tile_stage,detail_route,$(TILE)/global_route.odb $(TILE)/flow.sdc))
$(eval $(call tile_stage,final,$(TILE)/detail_route.odb))

# The final stage also writes final.def, final.v and final.gds.
$(TILE)/final.def $(TILE)/final.v $(TILE)/final.gds: $(TILE)/final.odb

# REPORTS
$(TILE)/timing_report.stamp: $(TILE)/place.odb FORCE
	+@$(STAMP) $@ flow/tile/setup.tcl flow/tile/timing_report.tcl $(TILE)/place.odb $(TILE_FUNC_SDC) --text "$(TOOL_VERSIONS)"

$(TILE)/reports/place_summary.txt: $(TILE)/timing_report.stamp
	$(PNR_RUN) -threads $(THREADS) flow/tile/timing_report.tcl > $(TILE)/logs/timing_report.log 2>&1 || (tail -30 $(TILE)/logs/timing_report.log; exit 1)
	cat $@

$(TILE)/reports/place_paths_by_stage.txt: $(TILE)/reports/place_summary.txt scripts/path_stages.py
	python3 scripts/path_stages.py $(TILE)/reports/place_setup_paths.txt $(TILE)/reports/place_setup_ends.txt > $@

# Extraction of the routed tile, setup at SS, hold at FF, clock latency at both
$(TILE)/route_report.stamp: $(TILE)/final.odb FORCE
	+@$(STAMP) $@ flow/tile/setup.tcl flow/tile/route_report.tcl $(TILE)/final.odb $(TILE_FUNC_SDC) --text "$(TOOL_VERSIONS)"

$(TILE)/reports/route_summary.txt: $(TILE)/route_report.stamp
	$(PNR_RUN) -threads $(THREADS) flow/tile/route_report.tcl > $(TILE)/logs/route_report.log 2>&1 || (tail -30 $(TILE)/logs/route_report.log; exit 1)
	cat $@

$(TILE)/final.spef: $(TILE)/reports/route_summary.txt

$(TILE)/reports/route_paths_by_stage.txt: $(TILE)/reports/route_summary.txt scripts/path_stages.py
	python3 scripts/path_stages.py $(TILE)/reports/route_setup_paths.txt $(TILE)/reports/route_setup_ends.txt > $@

# ABSTRACT VIEWS
# One session for each corner, from the routed tile and its extraction
$(TILE)/views.stamp: $(TILE)/final.odb $(TILE)/final.spef $(TILE)/views.sdc FORCE
	+@$(STAMP) $@ flow/tile/setup.tcl flow/tile/views.tcl $(TILE)/final.odb $(TILE)/final.spef $(TILE)/views.sdc --text "$(TOOL_VERSIONS)"

$(TILE)/views/cpr_tile_%.lib: $(TILE)/views.stamp
	TILE_CORNER=$$(echo $* | tr a-z A-Z) $(PNR_RUN) -threads $(THREADS) flow/tile/views.tcl \
	    > $(TILE)/logs/views_$*.log 2>&1 || (tail -30 $(TILE)/logs/views_$*.log; exit 1)

# The router's abstract gives the piece of a pin's own wire that leaves the pin inward as an
# obstruction abutting the pin, and a parent wire that ends on the pin then meets it in its
# end-of-line keep-out. The script gives each such stub as part of its pin, checked against
# the routed DEF. The router's abstract has no cut layers either, so a parent cut on a pin
# can land within the cut spacing of the tile's own via there: the script adds every cut
# near a pin or the outline as an obstruction on its cut layer.
$(TILE)/cpr_tile_abstract.lef: $(TILE)/views/cpr_tile_ss.lib
	@test -f $@ || (echo "$@ is missing: remove $< and make it again" >&2; exit 1)

$(TILE)/views/cpr_tile.lef: $(TILE)/cpr_tile_abstract.lef $(TILE)/final.def scripts/lef_pin_stubs.py
	python3 scripts/lef_pin_stubs.py --lef $< --def $(TILE)/final.def \
	    --tech $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef --out $@

# The kit has one set of extraction rules, so one SPEF serves SS, TT and FF.
$(TILE)/views/cpr_tile.spef: $(TILE)/final.spef
	mkdir -p $(TILE)/views
	cp $< $@

# OWN CHECKS
# On the routed tile, and on the abstract that the top reads
tile-checks: $(TILE)/final.odb $(TILE_VIEW_LEF)
	python3 scripts/cell_count.py --level cpr_tile=$(TILE)/final.def
	python3 scripts/vt_mix.py --level cpr_tile=$(TILE)/final.def
	python3 scripts/utilization.py --def $(TILE)/final.def --lef $(TILE_LEFS)
	python3 scripts/tile_check.py --def $(TILE)/final.def --chains $(TILE)/scan_chains.txt
	python3 scripts/lef_pin_check.py $(TILE_VIEW_LEF) --edge east --signal-layer M4 --supply-layer M5

# Every tile pin routed from the spine side of a 12 um channel, with the tile on the track grid
tile-pin-reach: $(TILE)/pin_reach/reach.def

$(TILE)/pin_reach/reach.def: $(TILE_VIEW_LEF) $(TILE)/views/cpr_tile_ss.lib flow/tile/pin_reach.tcl scripts/pin_reach_netlist.py
	mkdir -p $(TILE)/pin_reach
	python3 scripts/pin_reach_netlist.py $(TILE_VIEW_LEF) > $(TILE)/pin_reach/reach.v
	$(PNR_RUN) -threads $(THREADS) flow/tile/pin_reach.tcl > $(TILE)/logs/pin_reach.log 2>&1 || (tail -30 $(TILE)/logs/pin_reach.log; exit 1)
	grep -E "pin_reach:" $(TILE)/logs/pin_reach.log

# PICTURES
doc/img/cpr_tile_placed.png: $(TILE)/place.odb
	mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen TILE_PICTURE=$@ TILE_PICTURE_DEF=$(TILE)/place.def openroad -no_init flow/tile/picture.tcl \
	    > $(TILE)/logs/picture.log 2>&1 || (tail -30 $(TILE)/logs/picture.log; exit 1)

doc/img/cpr_tile_routed.png: $(TILE)/final.odb
	mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen TILE_PICTURE=$@ TILE_PICTURE_DEF=$(TILE)/final.def openroad -no_init flow/tile/picture.tcl \
	    > $(TILE)/logs/picture_routed.log 2>&1 || (tail -30 $(TILE)/logs/picture_routed.log; exit 1)

# SIGN-OFF
# Constraints and taps of the placed tile
tile-early: $(TILE)/place.odb
	signoff run -j $(THREADS) signoff/cpr_tile.toml --early $(TILE)/place.def --out $(TILE)/so_early

# The whole sign-off of the routed tile, about ten minutes
tile-signoff: $(TILE)/final.odb $(TILE)/final.gds
	signoff run -j $(THREADS) signoff/cpr_tile.toml --out $(TILE)/so_full

# Netlist of the stitched placement, for the equivalence proof in CI
$(TILE)/scan_stitch.v: $(TILE)/scan_stitch.odb | $(TILE)/logs
	$(PNR_RUN) -threads $(THREADS) flow/tile/stitch_netlist.tcl > $(TILE)/logs/stitch_netlist.log 2>&1 || (tail -30 $(TILE)/logs/stitch_netlist.log; exit 1)

# CI: the flow through global placement and chain stitching, then its early checks
tile-ci: $(TILE)/scan_stitch.odb
	python3 scripts/vt_mix.py --level cpr_tile=$(TILE)/scan_stitch.def
	python3 scripts/utilization.py --def $(TILE)/scan_swap.def --lef $(TILE_LEFS) --starting 58 --tolerance 0.5
	python3 scripts/tile_check.py --def $(TILE)/scan_stitch.def --chains $(TILE)/scan_chains.txt
	signoff run -j $(THREADS) signoff/cpr_tile.toml --early $(TILE)/scan_stitch.def --out build/ci/tile_early

FORCE:
