# Indravati-CPR build. The tile flow is in flow/tile.mk and the top flow in flow/top.mk;
# tools/tools.mk names the programs that run each step.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/tile.mk
-include flow/top.mk
-include flow/verify.mk
-include flow/flat.mk
-include flow/handoff.mk

.PHONY: help test cases model-test function-checks early-checks top

help:
	@echo "make test          model tests, function checks of both levels, early checks"
	@echo "make cases         regenerate the bench vectors"
	@echo "make synth-tile    synthesize the tile"
	@echo "make tile          tile flow through placement, reports, views, checks and picture"
	@echo "make top           top flow (flow/top.mk)"

# TESTS
# The README's test command
# Every part runs, and the target fails if any part failed.
test:
	@status=0; \
	$(MAKE) model-test || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) function-checks || status=1; \
	$(MAKE) early-checks || status=1; \
	$(MAKE) TILE_NETLIST=build/tile/scan_stitch.v build/tile/scan_stitch.v equivalence-tile scan-flush-tile || status=1; \
	exit $$status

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

# TOP LEVEL
ifeq ($(wildcard flow/top.mk),)
top:
	@echo "make top: flow/top.mk is not there yet" >&2
	@exit 1
endif

# The top's early check reads the tile's Liberty of every corner.
top-ci: tile-views
