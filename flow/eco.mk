# RELEASE 1.3: A METAL-ONLY FUNCTIONAL CHANGE OF THE TOP
# Release 1.2 changed the slip detector's int_clear step (specification, "Slip detector").
# Release 1.3 keeps the first level of the reduction in reset while the tiles' reset is
# asserted (specification, "Resets") and holds the integrator at FREQ_INIT while the lock
# flag is clear (specification, "Phase error and loop filter"). Neither release lays the top
# out again: release 1.1's routed top is rebuilt from its commit (make base-1.1), and a
# scripted stage reconnects its spare cells for both changes and routes the nets whose pins
# changed on M2 to M7. M8, M9, V7, V8 and every base layer are 1.1's. The tile is
# not touched; its flow in this checkout is 1.1's and gives 1.1's tile byte for byte, which
# sign-off's [frozen] check compares.
#
#   make base-1.1      release 1.1 rebuilt from its commit; fails unless equal to its release build
#   make eco-synth     the changed RTL synthesised by 1.1's own script, in a copy of 1.1's
#                      sources with eco/1.3/function.patch applied
#   make eco-compare   1.1's and the changed RTL's netlists compared register by register
#   make eco-patch     the spare-cell patch written again; fails if eco/1.3/spares.patch differs
#   make top-final     the patched routed top (build/top/final.*), then its GDS
#   make eco-checks    the patched layout against 1.1's: cells, untouched nets and masks

# RELEASE 1.1, REBUILT
# As base-1.0 does for 1.0: a worktree of the release commit with a build folder of its own.
# The 1.1 top starts from 1.0's placement and reads the 1.0 tile's SS view (flow/top.mk of
# that commit), so its build/base-1.0 is a link to this checkout's rebuild of 1.0. The
# digests of the rebuilt layouts, netlists and views must equal those of the 1.1 release
# build (eco/1.2/base_1_1.sha256; GDS digests with the file's times taken out, which
# scripts/release_digest.py does).
BASE11_COMMIT := 1b62712d2d825ab868a3b41c025db77bf2fb406f
BASE11_OUT ?= build/base-1.1
BASE11_SRC := $(BASE11_OUT)/src
BASE11_TILE := $(BASE11_SRC)/build/tile
BASE11_TOP := $(BASE11_SRC)/build/top
BASE11_DIGESTS := eco/1.2/base_1_1.sha256

.PHONY: base-1.1 eco-synth eco-compare eco-patch eco-checks eco-masks

base-1.1: $(BASE11_OUT)/done.txt

$(BASE11_OUT)/done.txt: $(BASE_OUT)/done.txt $(BASE11_DIGESTS) scripts/release_digest.py
	mkdir -p $(BASE11_OUT)
	git worktree prune
	if [ "$$(git -C $(BASE11_SRC) rev-parse HEAD 2>/dev/null)" != "$(BASE11_COMMIT)" ]; then \
	    rm -rf $(BASE11_SRC); git worktree prune; \
	    git worktree add --detach $(BASE11_SRC) $(BASE11_COMMIT); \
	fi
	mkdir -p $(BASE11_SRC)/build
	ln -sfn $(abspath $(BASE_OUT)) $(BASE11_SRC)/build/base-1.0
	$(MAKE) -C $(BASE11_SRC) THREADS=$(THREADS) tile-final tile-views top-final > $(BASE11_OUT)/make.log 2>&1 \
	    || (tail -40 $(BASE11_OUT)/make.log; exit 1)
	cd $(BASE11_SRC) && python3 $(CURDIR)/scripts/release_digest.py --check $(CURDIR)/$(BASE11_DIGESTS) \
	    > $(CURDIR)/$(BASE11_OUT)/digests.txt; status=$$?; cat $(CURDIR)/$(BASE11_OUT)/digests.txt; exit $$status
	cp $(BASE11_OUT)/digests.txt $@

# THE CHANGED RTL, SYNTHESISED AS 1.1 WAS
# The RTL and test changes of releases 1.2 and 1.3 stand as a patch (eco/1.3/function.patch,
# the difference from 1.1 in rtl/, model/, tb/ and tests/, written by make
# eco-function-patch). The bench vectors in tests/cases are left out: make cases writes them
# from the model, and synthesis reads none of them.
# It is applied to a copy of 1.1's sources, whose own synthesis script and tile view then
# give the netlist that sign-off's equiv check holds the patched layout to. The patch must
# be this checkout's difference from 1.1 in those folders, so the copy's RTL is this one's.
ECO_OUT ?= build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_SYNTH := $(ECO_SRC)/build/top/synth.v
ECO_FUNCTION_PATCH := eco/1.3/function.patch
ECO_FUNCTION_DIRS := rtl model tb tests ':!tests/cases'

eco-synth: $(ECO_SYNTH)

$(ECO_OUT)/src.stamp: $(ECO_FUNCTION_PATCH) $(BASE_OUT)/done.txt FORCE
	+@$(STAMP) $@ $(ECO_FUNCTION_PATCH) --text "$(BASE11_COMMIT)"

$(ECO_SYNTH): $(ECO_OUT)/src.stamp
	mkdir -p $(ECO_OUT)
	git worktree prune
	rm -rf $(ECO_SRC); git worktree prune
	git worktree add --detach $(ECO_SRC) $(BASE11_COMMIT)
	git -C $(ECO_SRC) apply $(CURDIR)/$(ECO_FUNCTION_PATCH)
	git diff --binary $(BASE11_COMMIT) -- $(ECO_FUNCTION_DIRS) | cmp -s - $(ECO_FUNCTION_PATCH) \
	    || { echo "eco-synth: $(ECO_FUNCTION_PATCH) is not this checkout's difference from 1.1" >&2; exit 1; }
	mkdir -p $(ECO_SRC)/build
	ln -sfn $(abspath $(BASE_OUT)) $(ECO_SRC)/build/base-1.0
	$(MAKE) -C $(ECO_SRC) THREADS=$(THREADS) top-synth > $(ECO_OUT)/synth_make.log 2>&1 \
	    || (tail -40 $(ECO_OUT)/synth_make.log; exit 1)

# The patch's generator: the difference from 1.1 in the function's folders.
.PHONY: eco-function-patch
eco-function-patch:
	git diff --binary $(BASE11_COMMIT) -- $(ECO_FUNCTION_DIRS) > $(ECO_FUNCTION_PATCH)

# REGISTER-BY-REGISTER COMPARISON
# Every register, clock gate, tile pin and output compared between 1.1's synthesized
# netlist and the changed RTL's (scripts/eco_compare.py). The comparison also runs on 1.1's
# netlist against itself, where it must find no change and fail.
eco-compare: $(ECO_OUT)/compare.json

$(ECO_OUT)/compare.json: $(ECO_SYNTH) $(BASE11_OUT)/done.txt scripts/eco_compare.py scripts/netlist_sim.py
	python3 scripts/eco_compare.py --start $(BASE11_TOP)/synth.v --changed $(ECO_SYNTH) --expect-change \
	    --out $(ECO_OUT)/compare.txt --json $(ECO_OUT)/compare_new.json
	@if python3 scripts/eco_compare.py --start $(BASE11_TOP)/synth.v --changed $(BASE11_TOP)/synth.v \
	    --expect-change --words 16 --out $(ECO_OUT)/compare_self.txt --json $(ECO_OUT)/compare_self.json > /dev/null; then \
	    echo "eco-compare: 1.1's netlist against itself showed a change" >&2; exit 1; \
	else echo "eco-compare: 1.1's netlist against itself shows no change, and the check fails there, as it must"; fi
	mv $(ECO_OUT)/compare_new.json $@

# THE SPARE-CELL PATCH
# Generated from the comparison and 1.1's routed top (scripts/eco_map.py) and committed as
# eco/1.3/spares.patch, which the layout stage reads. The target writes it again and fails
# if the committed copy differs.
ECO_PATCH := eco/1.3/spares.patch
ECO_TOP_LAYER := 7

eco-patch: $(ECO_OUT)/compare.json
	python3 scripts/eco_map.py --compare $(ECO_OUT)/compare.json --start-synth $(BASE11_TOP)/synth.v \
	    --changed-synth $(ECO_SYNTH) --routed-netlist $(BASE11_TOP)/final.v --routed-def $(BASE11_TOP)/final.def \
	    --name eco_1_3 --top-layer $(ECO_TOP_LAYER) --out $(ECO_OUT)/spares.patch > $(ECO_OUT)/map.log
	diff $(ECO_OUT)/spares.patch $(ECO_PATCH) && echo "eco-patch: eco/1.3/spares.patch is what the generator writes"

# THE PATCHED ROUTED TOP
# flow/eco/1_patch.tcl reads 1.1's routed top as DEF in a scratch session, applies the
# patch, holds every other net as special wiring and routes the touched nets, adding wire on
# the layers of ECO_LAYERS (M2 to M7). scripts/eco_splice.py copies the touched nets' items
# from the scratch DEF into the start DEF, which is then the patched layout
# (build/top/final.def): every other line is 1.1's. flow/eco/1_database.tcl reads it and writes build/top/final.odb and final.v,
# which every later target of the top reads as it read the final stage's.
ECO_LAYERS := M2-M$(ECO_TOP_LAYER)
ECO_ENV = ASAP7_PLATFORM=$(ASAP7_PLATFORM) THREADS=$(THREADS) TILE_VIEWS=$(TILE_VIEWS) TOP_OUT=$(TOP_OUT)
$(TOP_OUT)/eco.stamp: $(BASE11_OUT)/done.txt $(TOP_VIEWS) FORCE
	+@$(STAMP) $@ flow/eco/1_patch.tcl flow/eco/1_database.tcl scripts/eco_splice.py $(ECO_PATCH) \
	    $(BASE11_TOP)/final.def $(TILE_VIEWS)/cpr_tile.lef --text "$(TOOL_VERSIONS) $(ECO_LAYERS) $(THREADS)"

$(TOP_OUT)/final.odb: $(TOP_OUT)/eco.stamp
	mkdir -p $(TOP_OUT)
	$(ECO_ENV) ECO_START_DEF=$(BASE11_TOP)/final.def ECO_PATCH=$(ECO_PATCH) ECO_LAYERS=$(ECO_LAYERS) \
	    ECO_START_DRC=$(TOP_OUT)/eco_start_drc.rpt ECO_SCRATCH_DEF=$(TOP_OUT)/eco_scratch.def \
	    ECO_SCRATCH_DRC=$(TOP_OUT)/eco_scratch_drc.rpt \
	    $(PNR_RUN) flow/eco/1_patch.tcl > $(TOP_OUT)/eco_patch.log 2>&1 || (tail -40 $(TOP_OUT)/eco_patch.log; exit 1)
	python3 scripts/eco_splice.py --start $(BASE11_TOP)/final.def --scratch $(TOP_OUT)/eco_scratch.def \
	    --scratch-drc $(TOP_OUT)/eco_scratch_drc.rpt --patch $(ECO_PATCH) --out $(TOP_OUT)/final.def
	$(ECO_ENV) ECO_DRC=$(TOP_OUT)/eco_patched_drc.rpt \
	    $(PNR_RUN) flow/eco/1_database.tcl > $(TOP_OUT)/eco_database.log 2>&1 || (tail -40 $(TOP_OUT)/eco_database.log; exit 1)
	rm -f $(TOP_OUT)/eco_scratch.def

# CHECKS OF THE PATCHED LAYOUT
# The DEF against 1.1's: every cell, pin, supply wire and untouched net as it was, and the
# touched nets' wiring changed on the layers up to ECO_TOP_LAYER only (scripts/eco_check.py);
# the GDS mask by mask (scripts/gds_layers.py), with the layers of ECO_HELD held; the
# router's rule violations of the patched layout against the start's. Both the comparison of violations and the splice
# are also run with a short on a touched net added to the reports, and must fail there.
ECO_HELD := M8 M9 V7 V8
eco-checks: $(TOP_OUT)/final.def $(TOP_OUT)/final.gds
	status=0; \
	python3 scripts/eco_check.py --start $(BASE11_TOP)/final.def --patched $(TOP_OUT)/final.def --patch $(ECO_PATCH) \
	    --top-layer $(ECO_TOP_LAYER) --start-drc $(TOP_OUT)/eco_start_drc.rpt --patched-drc $(TOP_OUT)/eco_patched_drc.rpt \
	    --out $(TOP_OUT)/eco_check.txt > /dev/null || status=1; \
	tail -4 $(TOP_OUT)/eco_check.txt; \
	python3 scripts/gds_layers.py --start $(BASE11_TOP)/final.gds --patched $(TOP_OUT)/final.gds \
	    --held $(ECO_HELD) --out $(TOP_OUT)/eco_masks.txt > /dev/null || status=1; \
	tail -5 $(TOP_OUT)/eco_masks.txt; \
	bad_net=$$(awk '$$1 == "net" {print $$2; exit}' $(ECO_PATCH)); \
	printf 'violation type: Short\n\tsrcs: net:%s net:net3446\n\tbbox = (198.1000, 79.0000) - (198.2000, 79.1000) on Layer M2\n' \
	    $$bad_net > $(TOP_OUT)/eco_bad_violation.rpt; \
	cat $(TOP_OUT)/eco_patched_drc.rpt $(TOP_OUT)/eco_bad_violation.rpt > $(TOP_OUT)/eco_bad_patched_drc.rpt; \
	if python3 scripts/eco_check.py --start $(BASE11_TOP)/final.def --patched $(TOP_OUT)/final.def --patch $(ECO_PATCH) \
	    --top-layer $(ECO_TOP_LAYER) --start-drc $(TOP_OUT)/eco_start_drc.rpt --patched-drc $(TOP_OUT)/eco_bad_patched_drc.rpt \
	    --out $(TOP_OUT)/eco_check_bad.txt > /dev/null; then \
	    echo "eco-checks: a short added to the patched layout's violations passed" >&2; status=1; \
	else echo "eco-checks: a short added to the patched layout's violations fails the check, as it must"; fi; \
	cat $(TOP_OUT)/eco_scratch_drc.rpt $(TOP_OUT)/eco_bad_violation.rpt > $(TOP_OUT)/eco_bad_scratch_drc.rpt; \
	if python3 scripts/eco_splice.py --start $(BASE11_TOP)/final.def --scratch $(TOP_OUT)/final.def \
	    --scratch-drc $(TOP_OUT)/eco_bad_scratch_drc.rpt --patch $(ECO_PATCH) --out $(TOP_OUT)/eco_splice_bad.def \
	    > /dev/null 2>&1; then \
	    echo "eco-checks: the splice took a route with a short on a touched net" >&2; status=1; \
	else echo "eco-checks: the splice refuses a route with a short on a touched net, as it must"; fi; \
	rm -f $(TOP_OUT)/eco_splice_bad.def; \
	exit $$status

# OWN COMPARISON WITH RELEASE 1.1
# Ports, register names and kinds, and the order of every scan chain of each level's
# routed netlist against the rebuilt 1.1 netlist (scripts/frozen_compare.py): the patch
# adds, removes and renames no register and leaves every chain as it was. Sign-off's
# [frozen] check judges the layouts, and its equiv and rtl checks the changed logic; this
# one covers the chains, which they do not trace. The spare cells (spare_*) are left out.
# The comparison is also run on a copy of the tile's netlist with one chain link cut, and
# must fail there.
FROZEN_COMPARE_OUT ?= $(BASE11_OUT)/frozen_compare
.PHONY: frozen-compare
frozen-compare: $(BASE11_OUT)/done.txt
	mkdir -p $(FROZEN_COMPARE_OUT)
	status=0; \
	python3 scripts/frozen_compare.py --start $(BASE11_SRC)/build/tile/final.v --final $(TILE)/final.v \
	    --except 'spare_*' > $(FROZEN_COMPARE_OUT)/cpr_tile.txt || status=1; \
	cat $(FROZEN_COMPARE_OUT)/cpr_tile.txt; \
	python3 scripts/frozen_compare.py --start $(BASE11_SRC)/build/top/final.v --final $(TOP_OUT)/final.v \
	    --macro cpr_tile=$(BASE11_SRC)/build/tile/final.v,$(TILE)/final.v \
	    --except 'spare_*' > $(FROZEN_COMPARE_OUT)/cpr_top.txt || status=1; \
	cat $(FROZEN_COMPARE_OUT)/cpr_top.txt; \
	python3 scripts/scan_flush.py damage --netlist $(TILE)/final.v --chain 1 --position 100 \
	    --out $(FROZEN_COMPARE_OUT)/tile_damaged.v > /dev/null || status=1; \
	if python3 scripts/frozen_compare.py --start $(BASE11_SRC)/build/tile/final.v \
	    --final $(FROZEN_COMPARE_OUT)/tile_damaged.v --except 'spare_*' > $(FROZEN_COMPARE_OUT)/damaged.txt; then \
	    echo "frozen-compare: a netlist with a cut chain link passed" >&2; status=1; \
	else echo "frozen-compare: a netlist with a cut chain link fails, as it must"; fi; \
	exit $$status

# PATCHED PATHS
# The worst setup path at SS and hold path at FF through each net of the patch, in both
# modes, from the route report's extraction (flow/eco/2_patched_paths.tcl).
.PHONY: eco-patched-paths
eco-patched-paths: $(TOP_OUT)/12_func_summary.txt $(TOP_OUT)/12_shift_summary.txt
	for mode in func shift; do \
	    TOP_MODE=$$mode ECO_PATCH=$(ECO_PATCH) $(PNR_RUN) flow/eco/2_patched_paths.tcl \
	        > $(TOP_OUT)/eco_patched_paths_$$mode.log 2>&1 || { tail -20 $(TOP_OUT)/eco_patched_paths_$$mode.log; exit 1; }; \
	done
	for mode in func shift; do awk 'NF == 0 {exit} {print}' $(TOP_OUT)/eco_patched_paths_$$mode.txt; done \
	    > $(TOP_OUT)/eco_patched_paths.txt
	cat $(TOP_OUT)/eco_patched_paths.txt

# THE TILE, UNCHANGED
# Releases 1.2 and 1.3 do not touch the tile. Sign-off's [frozen] check compares it, every item and
# layer, with 1.1's rebuilt tile; given that start as DEF, signoff 1.6d stops the check with
# "frozen.start is the final layout itself", because the untouched tile's DEF has the same
# content. The start is therefore given as a database (make frozen-start, below). This
# check stands beside it: the tile's synthesized netlist, DEF, netlist, GDS and views equal
# those of the 1.1 release build (eco/1.2/base_1_1.sha256). It also runs the same
# comparison on the patched top's DEF, which must differ, to show that it fails on a
# changed file.
.PHONY: tile-unchanged
tile-unchanged: $(TILE)/final.gds $(TILE_VIEW_LEF) $(TILE_VIEW_LIBS)
	mkdir -p $(ECO_OUT)
	grep ' build/tile/' $(BASE11_DIGESTS) > $(ECO_OUT)/tile_digests.sha256
	set -o pipefail; python3 scripts/release_digest.py --check $(ECO_OUT)/tile_digests.sha256 | tee $(ECO_OUT)/tile_unchanged.txt
	@grep ' build/top/final.def' $(BASE11_DIGESTS) > $(ECO_OUT)/top_def_digest.sha256
	@if python3 scripts/release_digest.py --check $(ECO_OUT)/top_def_digest.sha256 > /dev/null; then \
	    echo "tile-unchanged: the patched top's DEF passed as 1.1's" >&2; exit 1; \
	else echo "tile-unchanged: the patched top's DEF differs from 1.1's, and the comparison fails there, as it must" \
	    | tee -a $(ECO_OUT)/tile_unchanged.txt; fi

# START OF THE TILE'S [frozen] CHECK
# 1.1's rebuilt tile DEF written as a database by openroad, the OpenROAD that sign-off reads
# layouts with (flow/eco/frozen_start.tcl); signoff/cpr_tile.toml names it as frozen.start.
# The database is read back in a session of its own and written as DEF, which must equal
# the DEF it was made from byte for byte, so the start holds 1.1's tile and nothing else.
# The same comparison is run on a copy of that DEF with one cell moved by a site, where it
# must fail.
FROZEN_START := $(BASE11_OUT)/frozen/cpr_tile.odb
FROZEN_START_DEF := $(BASE11_TILE)/final.def

.PHONY: frozen-start
frozen-start: $(FROZEN_START)

$(FROZEN_START): $(BASE11_OUT)/done.txt flow/eco/frozen_start.tcl flow/eco/frozen_start_back.tcl
	mkdir -p $(@D)
	rm -f $@ $@.tmp
	ASAP7_PLATFORM=$(ASAP7_PLATFORM) FROZEN_START_DEF=$(FROZEN_START_DEF) FROZEN_START_ODB=$@.tmp \
	    openroad -exit -no_init flow/eco/frozen_start.tcl > $(@D)/write.log 2>&1 \
	    || { tail -20 $(@D)/write.log; exit 1; }
	FROZEN_START_ODB=$@.tmp FROZEN_START_BACK=$(@D)/read_back.def \
	    openroad -exit -no_init flow/eco/frozen_start_back.tcl > $(@D)/read_back.log 2>&1 \
	    || { tail -20 $(@D)/read_back.log; exit 1; }
	cmp $(@D)/read_back.def $(FROZEN_START_DEF)
	awk '!done && /\+ PLACED \( [0-9]+ [0-9]+ \)/ {match($$0, /PLACED \( [0-9]+/); x = substr($$0, RSTART + 9, RLENGTH - 9); \
	    sub(/PLACED \( [0-9]+/, "PLACED ( " x + 54); done = 1} {print}' \
	    $(FROZEN_START_DEF) > $(@D)/moved_cell.def
	@if cmp -s $(@D)/read_back.def $(@D)/moved_cell.def; then \
	    echo "frozen-start: a DEF with a moved cell passed as 1.1's tile" >&2; exit 1; \
	else echo "frozen-start: the start reads back as 1.1's tile DEF byte for byte; a copy with a moved cell differs, as it must"; fi
	mv $@.tmp $@

# CLOSE-UP OF THE PATCH
# The patched nets around the used spare, new wire bright and kept wire dim, beside the
# routed top's picture (scripts/eco_picture.py, SVG turned into PNG by ImageMagick).
ECO_PICTURE_LEFS := $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TILE_VIEWS)/cpr_tile.lef
doc/img/cpr_top_eco_closeup.png: $(TOP_OUT)/final.def $(ECO_PATCH) scripts/eco_picture.py
	mkdir -p doc/img
	python3 scripts/eco_picture.py --def $(TOP_OUT)/final.def --start $(BASE11_TOP)/final.def \
	    --lef $(ECO_PICTURE_LEFS) --patch $(ECO_PATCH) --no-other-wires --out $(TOP_OUT)/eco_closeup.svg
	convert $(TOP_OUT)/eco_closeup.svg -resize 800x -colors 64 $@

# HAND-OFF VIEWS THAT RELEASES 1.2 AND 1.3 ARE TO KEEP
# The tile's LEF abstract and pin order against release 1.1's hand-off (handoff-5) by
# digest (eco/1.2/handoff_1_1.sha256), and the top's abstract against 1.1's in size, site
# and pins (scripts/lef_compare.py). The top's obstructions are compared too, layer by
# layer, and may differ: 1.3's patch changes wiring on M3 to M7, which the abstract covers.
# 1.1's top abstract is written from the rebuilt 1.1 top (flow/eco/base_lef.tcl) and must
# equal 1.1's hand-off LEF by digest. The comparison is also run on a copy of the abstract
# with one pin moved, where it must fail. Run after make handoff.
BASE11_TOP_LEF := $(BASE11_OUT)/handoff/cpr_top.lef

$(BASE11_TOP_LEF): $(BASE11_OUT)/done.txt flow/eco/base_lef.tcl $(TILE_VIEW_LEF)
	mkdir -p $(@D)
	ASAP7_PLATFORM=$(ASAP7_PLATFORM) TILE_VIEWS=$(TILE_VIEWS) BASE_LEF_DEF=$(BASE11_TOP)/final.def BASE_LEF_OUT=$@.tmp \
	    $(PNR_RUN) flow/eco/base_lef.tcl > $(@D)/lef.log 2>&1 || (tail -20 $(@D)/lef.log; exit 1)
	test "$$(sha256sum $@.tmp | cut -c1-64)" = "$$(awk '$$2 == "build/handoff/cpr_top.lef" {print $$1}' eco/1.2/handoff_1_1.sha256)" \
	    || { echo "handoff-unchanged: the rebuilt 1.1 top's abstract differs from 1.1's hand-off LEF" >&2; exit 1; }
	mv $@.tmp $@

.PHONY: handoff-unchanged
handoff-unchanged: $(BASE11_TOP_LEF)
	grep -v ' build/handoff/cpr_top.lef$$' eco/1.2/handoff_1_1.sha256 > build/handoff/unchanged.sha256
	set -o pipefail; python3 scripts/release_digest.py --check build/handoff/unchanged.sha256 | tee build/handoff/unchanged.txt
	python3 scripts/lef_compare.py $(BASE11_TOP_LEF) build/handoff/cpr_top.lef > build/handoff/top_lef_compare.txt || true
	cat build/handoff/top_lef_compare.txt
	grep -q '^size, site and pins: the same$$' build/handoff/top_lef_compare.txt \
	    || { echo "handoff-unchanged: the top's abstract differs from 1.1's in size, site or pins" >&2; exit 1; }
	awk '!done && /^        RECT / && prev ~ /LAYER/ && inpin {sub(/RECT  [0-9.]+/, "RECT  0.5"); done = 1} \
	    /^  PIN / {inpin = 1} /^  OBS/ {inpin = 0} {prev = $$0; print}' build/handoff/cpr_top.lef > build/handoff/moved_pin.lef
	@if python3 scripts/lef_compare.py $(BASE11_TOP_LEF) build/handoff/moved_pin.lef | grep -q '^size, site and pins: the same$$'; then \
	    echo "handoff-unchanged: an abstract with a moved pin passed" >&2; exit 1; \
	else echo "handoff-unchanged: an abstract with a moved pin fails the comparison, as it must"; fi
