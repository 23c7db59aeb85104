# Indravati-CPR build. The tile flow is in flow/tile.mk and the top flow in flow/top.mk,
# the netlist checks, flat timing and hand-off views in flow/verify.mk, flow/flat.mk and
# flow/handoff.mk; tools/tools.mk names the programs that run each step.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# The top's stages read the tile's views and reports as targets of the tile flow, so the
# tile is remade first when the content of its own inputs has changed, and only then. A top
# built against another tile's views names their folder, which then has no rules:
# make top TILE_VIEWS=FOLDER TILE_DIR=FOLDER.
include tools/tools.mk
include flow/base.mk
include flow/tile.mk
include flow/top.mk
include flow/verify.mk
include flow/flat.mk
include flow/handoff.mk
include flow/eco.mk

.PHONY: help test cases model-test function-checks early-checks signoff signoff-summary

help:
	@echo "make test           model tests, x-check, function and early checks of both levels (CI)"
	@echo "make cases          regenerate the bench vectors"
	@echo "make tile           tile flow: synthesis to GDS, reports, views, checks and pictures"
	@echo "make top            release 1.1's routed top with the metal-only patch of 1.2 and 1.3, its reports and checks"
	@echo "make top-route      the patched top to GDS, with its reports"
	@echo "make base-1.1       release 1.1 rebuilt from its commit (base-1.0 likewise for 1.0)"
	@echo "make eco-patch      the changed RTL resynthesised, compared and mapped onto spare cells"
	@echo "make flat-timing    flat timing of the whole block and the tile port table"
	@echo "make verify         chain flush and equivalence of both levels' last netlists"
	@echo "make handoff        hand-off views of both levels"
	@echo "make signoff        both levels rebuilt to GDS, signed off, and the project's own checks"

# TESTS
# The README's test command
# Every part runs, and the target fails if any part failed.
test:
	@status=0; \
	$(MAKE) model-test || status=1; \
	$(MAKE) formal || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) function-checks || status=1; \
	$(MAKE) early-checks || status=1; \
	$(MAKE) TILE_NETLIST=build/tile/scan_stitch.v build/tile/scan_stitch.v equivalence-tile scan-flush-tile || status=1; \
	python3 -m unittest discover -s tests -p 'test_port_reach.py' || status=1; \
	exit $$status

# PROOFS BEHIND THE TOP'S SURVIVING MUTANTS (reference model, section Sign-off of the bench)
# The re-arm compare proof must hold for bit 7 and fail for bit 20, which does decide the
# compare; the sequencer's three properties are proved by property-directed reachability.
FORMAL_OUT = build/formal
.PHONY: formal
formal:
	@mkdir -p $(FORMAL_OUT)
	yosys -q -l $(FORMAL_OUT)/rearm_bit7.log \
	    -p 'read_verilog -sv tests/formal/rearm_compare.sv; prep -top rearm_compare; sat -prove same 1 -verify'
	@if yosys -q -l $(FORMAL_OUT)/rearm_bit20.log \
	    -p 'read_verilog -sv tests/formal/rearm_compare.sv; chparam -set FLIPPED_BIT 20 rearm_compare; prep -top rearm_compare; sat -prove same 1 -verify' \
	    > /dev/null 2>&1; then echo "formal: the re-arm compare proof passed with bit 20 inverted" >&2; exit 1; fi
	@echo "formal: re-arm compare proved for bit 7, refuted for bit 20"
	sby -f -d $(FORMAL_OUT)/cfg_strobes tests/formal/cfg_strobes.sby > $(FORMAL_OUT)/cfg_strobes.log 2>&1 \
	    || { tail -20 $(FORMAL_OUT)/cfg_strobes.log; exit 1; }
	@grep -q "DONE (PASS" $(FORMAL_OUT)/cfg_strobes.log || { echo "formal: cfg_strobes gave no PASS" >&2; exit 1; }
	@echo "formal: configuration strobes proved"

model-test:
	python3 -m unittest discover -s model -t .

function-checks:
	@status=0; \
	signoff run -j $(THREADS) signoff/cpr_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile || status=1; \
	signoff run -j $(THREADS) signoff/cpr_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top || status=1; \
	exit $$status

# Each level adds its early check to EARLY_CHECKS; the top's comes from flow/top.mk.
EARLY_CHECKS += tile-ci
early-checks:
	@status=0; \
	for check in $(EARLY_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

cases:
	python3 model/gen_cases.py

# The top's early check reads the tile's Liberty of every corner.
top-ci: tile-views

# SIGN-OFF
# Both levels rebuilt to GDS, the sign-off command on the tile and then on the top, then
# the project's own checks. Every part runs whatever an earlier one gave, unless an input
# that it reads is missing, and leaves its log and exit status in build/signoff/logs. The
# table at the end gives each part's verdict and report, and the target fails unless every
# part passes. Each part is a make of its own, so that the top's make reads the tile's
# clock report only once the tile flow has written it.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_LOGS = $(SIGNOFF_OUT)/logs
SIGNOFF_TOP_OUT ?= $(SIGNOFF_OUT)/cpr_top

# The top's sign-off reads the tile's whole run where its [[macro]] report points, so the
# tile's run is written to that folder.
ifneq ($(filter signoff signoff-summary,$(MAKECMDGOALS)),)
SIGNOFF_TILE_OUT ?= $(patsubst %/,%,$(dir $(shell python3 scripts/signoff_summary.py --macro-report signoff/cpr_top.toml cpr_tile)))
SIGNOFF_TILE_OUT := $(SIGNOFF_TILE_OUT)
endif

SIGNOFF_TILE_FILES = $(TILE)/final.def $(TILE)/final.v $(TILE)/final.gds $(TILE)/final.spef $(TILE_VIEW_LEF) $(TILE_VIEW_LIBS)
SIGNOFF_TOP_FILES = $(TOP_OUT)/final.def $(TOP_OUT)/final.v $(TOP_OUT)/final.gds $(TOP_OUT)/final_func.spef

# Parts in the order they run, and the report of each
SIGNOFF_PARTS = base-1.1 tile-flow tile-unchanged eco top-flow eco-checks tile-signoff top-signoff flat-timing worst-paths clock-tree \
	ir-sum scan-flush-tile scan-flush-top gatesim xcheck tile-checks tile-utilization top-floorplan port-reach pin-cuts frozen-compare \
	cells-vt spares
SIGNOFF_REPORT_base-1.1 = $(BASE11_OUT)/done.txt
SIGNOFF_REPORT_eco = $(ECO_OUT)/compare.txt
SIGNOFF_REPORT_tile-unchanged = $(ECO_OUT)/tile_unchanged.txt
SIGNOFF_REPORT_gatesim = $(SIGNOFF_OUT)/verify/gatesim_clear_release/summary.txt
SIGNOFF_REPORT_eco-checks = $(TOP_OUT)/eco_masks.txt
SIGNOFF_REPORT_spares = $(SIGNOFF_LOGS)/spares.log
SIGNOFF_REPORT_tile-flow = $(TILE)/reports/route_summary.txt
SIGNOFF_REPORT_top-flow = $(TOP_OUT)/12_func_summary.txt
SIGNOFF_REPORT_tile-signoff = $(SIGNOFF_TILE_OUT)/report.json
SIGNOFF_REPORT_top-signoff = $(SIGNOFF_TOP_OUT)/report.json
SIGNOFF_REPORT_flat-timing = $(SIGNOFF_OUT)/flat/tile_ports.txt
SIGNOFF_REPORT_clock-tree = $(TOP_OUT)/clock_report.txt
SIGNOFF_REPORT_ir-sum = $(SIGNOFF_LOGS)/ir-sum.log
SIGNOFF_REPORT_scan-flush-tile = $(SIGNOFF_OUT)/verify/tile/flush/sim.log
SIGNOFF_REPORT_scan-flush-top = $(SIGNOFF_OUT)/verify/top/flush/sim.log
SIGNOFF_REPORT_xcheck = $(SIGNOFF_LOGS)/xcheck.log
SIGNOFF_REPORT_tile-checks = $(SIGNOFF_LOGS)/tile-checks.log
SIGNOFF_REPORT_tile-utilization = $(SIGNOFF_LOGS)/tile-utilization.log
SIGNOFF_REPORT_top-floorplan = $(SIGNOFF_LOGS)/top-floorplan.log
SIGNOFF_REPORT_cells-vt = $(SIGNOFF_LOGS)/cells-vt.log
SIGNOFF_REPORT_worst-paths = $(SIGNOFF_OUT)/worst_paths/flat.txt
SIGNOFF_REPORT_port-reach = $(TOP_OUT)/port_reach.txt
SIGNOFF_REPORT_pin-cuts = $(TOP_OUT)/pin_cuts.txt
SIGNOFF_REPORT_frozen-compare = $(SIGNOFF_LOGS)/frozen-compare.log

# Own checks whose misses stand in signoff/pending under a key of their own
SIGNOFF_PENDING_flat-timing = tile_port_budgets
SIGNOFF_PENDING_ir-sum = ir_sum

# signoff_part NAME, INPUTS, COMMAND: COMMAND with its output in the part's log and its exit
# code in the part's status, or the missing inputs in the status instead. Under make -n only
# COMMAND, so that the parts that make list what they would remake. A COMMAND that makes
# does nothing else, since make -n runs every command on its line.
ifeq ($(DRY_RUN),)
define signoff_part
@missing=""; \
for file in $(2); do test -e $$file || missing="$$missing $$file"; done; \
if [ -n "$$missing" ]; then \
    echo "missing:$$missing" > $(SIGNOFF_LOGS)/$(1).status; \
    echo "signoff: $(1) not run, missing:$$missing"; \
else \
    echo "signoff: $(1) started $$(date +%H:%M:%S), log $(SIGNOFF_LOGS)/$(1).log"; \
    ( $(3) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
    echo $$? > $(SIGNOFF_LOGS)/$(1).status; \
    echo "signoff: $(1) exit $$(cat $(SIGNOFF_LOGS)/$(1).status) at $$(date +%H:%M:%S)"; \
fi
endef
else
signoff_part = $(3)
endif

signoff:
	@test -n "$(SIGNOFF_TILE_OUT)" || { echo "signoff: signoff/cpr_top.toml names no report of cpr_tile" >&2; exit 1; }
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_part,base-1.1,,$(MAKE) base-1.0 scan-order-check base-1.1 frozen-start)
	$(call signoff_part,tile-flow,,$(MAKE) tile-final tile-route-report tile-views)
	$(call signoff_part,tile-unchanged,$(TILE)/final.gds,$(MAKE) tile-unchanged)
	$(call signoff_part,eco,$(BASE11_OUT)/done.txt,$(MAKE) eco-synth eco-compare eco-patch)
	$(call signoff_part,top-flow,$(BASE11_OUT)/done.txt $(TILE_VIEW_LEF) $(TILE_VIEW_LIBS) $(TILE)/final.gds $(TILE)/reports/route_summary.txt,\
	    $(MAKE) top-final top-route-report eco-patched-paths)
	$(call signoff_part,eco-checks,$(TOP_OUT)/final.def $(TOP_OUT)/final.gds,$(MAKE) eco-checks)
	$(call signoff_part,tile-signoff,$(TILE)/synth.v $(TILE)/final.def $(TILE)/final.gds $(FROZEN_START),\
	    signoff run -j $(THREADS) signoff/cpr_tile.toml --out $(SIGNOFF_TILE_OUT))
	$(call signoff_part,top-signoff,$(ECO_SYNTH) $(SIGNOFF_TOP_FILES) $(SIGNOFF_TILE_FILES) $(SIGNOFF_TILE_OUT)/report.json,\
	    signoff run -j $(THREADS) signoff/cpr_top.toml --out $(SIGNOFF_TOP_OUT))
	$(call signoff_part,flat-timing,$(SIGNOFF_TILE_FILES) $(SIGNOFF_TOP_FILES) $(SIGNOFF_TILE_OUT)/report.json,\
	    $(MAKE) flat-timing FLAT_OUT=$(SIGNOFF_OUT)/flat FLAT_TILE_SIGNOFF=$(SIGNOFF_TILE_OUT)/report.json)
	$(call signoff_part,worst-paths,$(SIGNOFF_TILE_FILES) $(SIGNOFF_TOP_FILES) $(SIGNOFF_TILE_OUT)/report.json $(SIGNOFF_TOP_OUT)/report.json,\
	    $(MAKE) worst-paths WORST_PATHS_TILE_SIGNOFF=$(SIGNOFF_TILE_OUT) WORST_PATHS_TOP_SIGNOFF=$(SIGNOFF_TOP_OUT) \
	    WORST_PATHS_OUT=$(SIGNOFF_OUT)/worst_paths WORST_PATHS_WORK=$(SIGNOFF_OUT)/worst_paths_work)
	$(call signoff_part,clock-tree,$(SIGNOFF_TILE_FILES) $(SIGNOFF_TOP_FILES) $(TOP_OUT)/12_func_summary.txt,\
	    $(MAKE) top-clock-report)
	$(call signoff_part,ir-sum,$(SIGNOFF_TOP_OUT)/report.json $(SIGNOFF_TILE_OUT)/report.json,\
	    $(MAKE) top-ir-sum TOP_SIGNOFF=$(SIGNOFF_TOP_OUT) TILE_SIGNOFF=$(SIGNOFF_TILE_OUT))
	$(call signoff_part,scan-flush-tile,$(TILE)/final.v,\
	    $(MAKE) scan-flush-tile VERIFY=$(SIGNOFF_OUT)/verify TILE_NETLIST=$(TILE)/final.v)
	$(call signoff_part,scan-flush-top,$(TILE)/final.v $(TOP_OUT)/final.v,\
	    $(MAKE) scan-flush-top VERIFY=$(SIGNOFF_OUT)/verify TILE_NETLIST=$(TILE)/final.v TOP_NETLIST_LAST=$(TOP_OUT)/final.v)
	$(call signoff_part,gatesim,$(TILE)/final.v $(TOP_OUT)/final.v,\
	    $(MAKE) gatesim-workload gatesim-clear-release VERIFY=$(SIGNOFF_OUT)/verify TILE_NETLIST=$(TILE)/final.v \
	    TOP_NETLIST_LAST=$(TOP_OUT)/final.v)
	$(call signoff_part,xcheck,,$(MAKE) xcheck)
	$(call signoff_part,tile-checks,$(SIGNOFF_TILE_FILES) $(TILE)/scan_chains.txt,$(MAKE) tile-checks tile-pin-reach)
	$(call signoff_part,tile-utilization,$(TILE)/scan_swap.def,\
	    python3 scripts/utilization.py --def $(TILE)/scan_swap.def --lef $(TILE_LEFS) --starting 58 --tolerance 0.5)
	$(call signoff_part,top-floorplan,$(TOP_OUT)/final.def $(TILE_VIEW_LEF),\
	    status=0; \
	    python3 scripts/check_aspect.py $(TOP_OUT)/final.def || status=1; \
	    python3 scripts/check_channels.py $(TOP_OUT)/final.def --lef $(TILE_VIEW_LEF) || status=1; \
	    exit $$status)
	$(call signoff_part,port-reach,$(TOP_OUT)/final.def $(TILE_VIEW_LEF),$(MAKE) port-reach)
	$(call signoff_part,pin-cuts,$(TOP_OUT)/final.gds $(TOP_OUT)/final.def $(TILE_VIEW_LEF),$(MAKE) pin-cuts)
	$(call signoff_part,frozen-compare,$(TILE)/final.v $(TOP_OUT)/final.v,$(MAKE) frozen-compare)
	$(call signoff_part,cells-vt,$(TOP_OUT)/final.def $(TILE)/final.def,\
	    status=0; \
	    python3 scripts/cell_count.py --level cpr_top=$(TOP_OUT)/final.def --level cpr_tile=$(TILE)/final.def || status=1; \
	    python3 scripts/vt_mix.py --level cpr_top=$(TOP_OUT)/final.def --level cpr_tile=$(TILE)/final.def || status=1; \
	    exit $$status)
	$(call signoff_part,spares,$(TOP_OUT)/final.def $(TILE)/final.def,\
	    python3 scripts/spare_report.py --level cpr_tile=$(TILE)/final.def --level cpr_top=$(TOP_OUT)/final.def)
	$(SIGNOFF_SUMMARY)

# The table of the last run; make signoff ends with it.
SIGNOFF_SUMMARY = python3 scripts/signoff_summary.py --logs $(SIGNOFF_LOGS) --out $(SIGNOFF_OUT)/summary.txt \
	$(foreach part,$(SIGNOFF_PARTS),--part $(part)=$(SIGNOFF_REPORT_$(part))) \
	--reads top-signoff=$(SIGNOFF_TILE_OUT)/report.json --pending signoff/pending \
	$(foreach part,$(SIGNOFF_PARTS),$(if $(SIGNOFF_PENDING_$(part)),--pending-key $(part)=$(SIGNOFF_PENDING_$(part))))

signoff-summary:
	$(SIGNOFF_SUMMARY)
