# NETLIST CHECKS OF BOTH LEVELS
# The scan flush through every chain, the unscanned flops, the equivalence of each
# level's last netlist with the RTL, and the workload on the gates of the whole block.
# Everything is written under build/verify. A check whose netlist is missing fails.

include tools/verify.mk

VERIFY := build/verify
TOP_OUT ?= build/top

# Last netlist of each flow. The top's tiles are simulated from the tile's netlist.
TILE_NETLIST ?= $(TILE)/final.v
TOP_NETLIST_LAST ?= $(TOP_OUT)/final.v

.PHONY: verify scan-flush-tile scan-flush-top equivalence-tile equivalence-top gatesim-workload

verify: scan-flush-tile scan-flush-top equivalence-tile equivalence-top

# SCAN FLUSH
# Chains traced from scan_in to scan_out, unscanned flops listed, then every chain shifted.
scan-flush-tile: $(TILE_NETLIST)
	mkdir -p $(VERIFY)/tile/flush
	python3 scripts/scan_flush.py cells --netlist $(TILE_NETLIST) --out $(VERIFY)/tile/flush/cells.v
	python3 scripts/scan_flush.py trace --netlist $(TILE_NETLIST) --out $(VERIFY)/tile/flush
	$(call flush_sim,$(VERIFY)/tile/flush,$(VERIFY)/tile/flush/cells.v $(TILE_NETLIST) tb/scan_flush_tb.sv,tile)

scan-flush-top: $(TOP_NETLIST_LAST) $(TILE_NETLIST)
	mkdir -p $(VERIFY)/top/flush
	python3 scripts/scan_flush.py cells --netlist $(TOP_NETLIST_LAST) $(TILE_NETLIST) --out $(VERIFY)/top/flush/cells.v
	python3 scripts/scan_flush.py trace --netlist $(TOP_NETLIST_LAST) --macro cpr_tile=$(TILE_NETLIST) --out $(VERIFY)/top/flush
	$(call flush_sim,$(VERIFY)/top/flush,$(VERIFY)/top/flush/cells.v $(TILE_NETLIST) $(TOP_NETLIST_LAST) tb/scan_flush_tb.sv,top)

# EQUIVALENCE
# The RTL against the last netlist with scan_en held low, the scan outputs taken off both.
# The synthesis is run again for its inner stages, which guide the proof.
equivalence-tile: $(TILE_NETLIST)
	$(call synth_stages,$(TILE_SYNTH_SCRIPT),$(VERIFY)/tile/synth,SYNTH_TOP=cpr_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_SDC=$(TILE_FUNC_SDC) SYNTH_OUT=$(VERIFY)/tile/synth)
	cmp -s $(VERIFY)/tile/synth/synth.v $(TILE)/synth.v || echo "equivalence-tile: the synthesis differs from $(TILE)/synth.v, so the hints may guide less"
	$(call equiv_reference,cpr_tile,$(VERIFY)/tile/reference,,$(TILE_RTL))
	$(call equiv_run,tools/equivalence_tile.yml,$(VERIFY)/tile/reference/ref.v,$(VERIFY)/tile/synth/stages,$(TILE_NETLIST),$(VERIFY)/tile/equivalence)

# The tiles are boxes, compared at their pins as the cell of the tile's Liberty view.
equivalence-top: $(TOP_NETLIST_LAST)
	$(call synth_stages,tools/top_synth.tcl,$(VERIFY)/top/synth,TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_FUNC_SDC) TOP_OUT=$(VERIFY)/top/synth TILE_LIB=$(TILE_VIEWS)/cpr_tile_ss.lib)
	cmp -s $(VERIFY)/top/synth/synth.v $(TOP_OUT)/synth.v || echo "equivalence-top: the synthesis differs from $(TOP_OUT)/synth.v, so the hints may guide less"
	$(call equiv_reference,cpr_top,$(VERIFY)/top/reference,--blackbox cpr_tile -G N_TILES=$(N_TILES),$(TOP_RTL))
	$(call equiv_run,tools/equivalence_top.yml,$(VERIFY)/top/reference/ref.v,$(VERIFY)/top/synth/stages,$(TOP_NETLIST_LAST),$(VERIFY)/top/equivalence,TILE_LIB=$$(realpath $(TILE_VIEWS)/cpr_tile_ss.lib))

# WORKLOAD ON THE GATES
# The bench's workload on the top's netlist with all sixteen tiles from the tile's netlist,
# at the core clock of design.json, once from each start: unknown, three random, all ones.
# The flops switch 10 ps after their edge, well inside the period, so that the zero-delay
# clock trees cannot race them.
GATESIM_STARTS ?= x random:1 random:2 random:3 1
GATESIM_PERIOD_NS ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# The bench is read before the cell models, whose timescale would otherwise carry over to it
# (make gatesim-clear-release below).
gatesim-workload: $(TOP_NETLIST_LAST) $(TILE_NETLIST)
	mkdir -p $(VERIFY)/gatesim
	python3 scripts/scan_flush.py cells --flop-delay 0.01 --netlist $(TOP_NETLIST_LAST) $(TILE_NETLIST) \
	    --out $(VERIFY)/gatesim/cells.v
	$(call workload_sim,$(VERIFY)/gatesim,tb/cpr_top_tb.sv $(VERIFY)/gatesim/cells.v $(TILE_NETLIST) \
	    $(TOP_NETLIST_LAST),$(GATESIM_STARTS),$(GATESIM_PERIOD_NS))

# THE int_clear RELEASE ON THE GATES
# The bench's freq run on the same netlists, from the same starts: its second part releases
# int_clear at pi/2 per pair above the offset, which must count no slip, and then an excursion
# after the detector has re-armed, which must count exactly one.
# The bench is read before the cell models. Their timescale of 1ns/10ps would otherwise carry
# over to the bench and round away the 0.5 ps that keeps clk and pclk edges apart, and the
# APPLYs of the run would then cross a cycle later than in the model.
.PHONY: gatesim-clear-release
gatesim-clear-release: $(TOP_NETLIST_LAST) $(TILE_NETLIST)
	mkdir -p $(VERIFY)/gatesim_clear_release
	python3 scripts/scan_flush.py cells --flop-delay 0.01 --netlist $(TOP_NETLIST_LAST) $(TILE_NETLIST) \
	    --out $(VERIFY)/gatesim_clear_release/cells.v
	$(call run_sim,$(VERIFY)/gatesim_clear_release,tb/cpr_top_tb.sv $(VERIFY)/gatesim_clear_release/cells.v \
	    $(TILE_NETLIST) $(TOP_NETLIST_LAST),$(GATESIM_STARTS),$(GATESIM_PERIOD_NS),freq)
