# RELEASE 1.0 LAYOUT: THE START OF THE FROZEN COMPARISON
# Release 1.1 is a base-layer revision of release 1.0 (commit 2ae5f36). Sign-off's [frozen]
# check compares each level's final layout with its 1.0 layout, which is rebuilt here from
# that commit's own files, in a worktree of its own with an empty build folder. Nothing of
# the current checkout goes into it, so the rebuild also shows that 1.0 still builds.
# Its flow is deterministic at a fixed thread count, so the same commit gives the same
# layout; about 20 minutes on four threads.

BASE_COMMIT := 2ae5f369cab13a8ec5ff3cb14f3e62672658a1f5
BASE_OUT ?= build/base-1.0
BASE_SRC := $(BASE_OUT)/src
# The layouts that the frozen check reads
BASE_TILE_DEF := $(BASE_SRC)/build/tile/final.def
BASE_TOP_DEF := $(BASE_SRC)/build/top/final.def
# The 1.0 tile's timing view at SS, which the top's synthesis reads (flow/top.mk): the top's
# gates then come out as in 1.0, whatever the 1.1 tile's timing.
BASE_TILE_SS_LIB := $(BASE_SRC)/build/tile/views/cpr_tile_ss.lib

# Places of the 1.0 top's cells after global placement, where the 1.1 top starts
BASE_GPLACE_START := $(BASE_OUT)/gplace_positions.txt

.PHONY: base-1.0

base-1.0: $(BASE_OUT)/done.txt

# The worktree is checked out afresh when it is missing or stands at another commit. Its
# tile views come first, and alone, since the top's synthesis needs only them.
$(BASE_TILE_SS_LIB):
	mkdir -p $(BASE_OUT)
	git worktree prune
	if [ "$$(git -C $(BASE_SRC) rev-parse HEAD 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	    rm -rf $(BASE_SRC); git worktree prune; \
	    git worktree add --detach $(BASE_SRC) $(BASE_COMMIT); \
	fi
	$(MAKE) -C $(BASE_SRC) THREADS=$(THREADS) tile-views > $(BASE_OUT)/make_tile.log 2>&1 \
	    || (tail -40 $(BASE_OUT)/make_tile.log; exit 1)
	test -s $@

$(BASE_OUT)/done.txt: $(BASE_TILE_SS_LIB)
	$(MAKE) -C $(BASE_SRC) THREADS=$(THREADS) tile-final top-final > $(BASE_OUT)/make.log 2>&1 \
	    || (tail -40 $(BASE_OUT)/make.log; exit 1)
	test -s $(BASE_TILE_DEF) && test -s $(BASE_TOP_DEF)
	sha256sum $(BASE_TILE_DEF) $(BASE_TOP_DEF) $(BASE_SRC)/build/tile/final.v $(BASE_SRC)/build/top/final.v \
	    $(BASE_TILE_SS_LIB) > $@
	cat $@

$(BASE_GPLACE_START): $(BASE_OUT)/done.txt scripts/placement_export.tcl
	PLACEMENT_DB=$(BASE_SRC)/build/top/4_gplace.odb PLACEMENT_OUT=$@ $(PNR_RUN) scripts/placement_export.tcl \
	    > $(BASE_OUT)/placement_export.log 2>&1 || (tail -20 $(BASE_OUT)/placement_export.log; exit 1)

# TOP SCAN ORDER
# flow/top/scan_order.txt is generated from the rebuilt 1.0 top; this target writes it again
# and fails if the committed copy differs.
.PHONY: scan-order-check
scan-order-check: $(BASE_OUT)/done.txt
	SCAN_ORDER_SOURCE="release 1.0's routed top (commit 2ae5f36, make base-1.0)" \
	SCAN_ORDER_DB=$(BASE_SRC)/build/top/final.odb SCAN_ORDER_OUT=$(BASE_OUT)/scan_order.txt \
	    $(PNR_RUN) scripts/scan_order.tcl > $(BASE_OUT)/scan_order.log 2>&1 || (tail -20 $(BASE_OUT)/scan_order.log; exit 1)
	diff -q $(BASE_OUT)/scan_order.txt flow/top/scan_order.txt
	@echo "scan-order-check: flow/top/scan_order.txt equals the order of the rebuilt 1.0 top"
