# ============================================================================
# Makefile : build, test and sign-off of the SATL bridge
# ============================================================================

REV     ?= a0
THREADS ?= 7
PYTHON  ?= python3

.PHONY: all test test-model bench mutants signoff-ci flow-ci-b0 lint xcheck clean signoff

all: test

# ----------------------------------------------------------------------------
# CI entry
# ----------------------------------------------------------------------------

test: test-model signoff-ci flow-ci flow-ci-b0

# B0 is placed from the A0 placement that flow-ci has just made.
flow-ci-b0: flow-ci
	$(MAKE) REV=b0 THREADS=$(THREADS) flow-ci

test-model:
	$(PYTHON) -m pytest -q tests

signoff-ci:
	signoff run signoff/satl_a0.toml --only lock,design,bench,mutants,coverage

bench:
	signoff run signoff/satl_a0.toml --only design,bench -v

mutants:
	signoff run signoff/satl_a0.toml --only mutants -v

SRAM_V := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL    := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

# clock gate cell as a port-only shell, since Verilator cannot read the kit's UDP models
build/lint/cells.v:
	mkdir -p build/lint
	printf 'module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);\nendmodule\n' > $@

lint: build/lint/cells.v
	verilator --lint-only -Wall -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module satl $(RTL) build/lint/cells.v \
	  $(SRAM_V)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_V)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	  $(SRAM_V)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

xcheck:
	$(PYTHON) -m pytest -q tests/test_xcheck.py

clean:
	rm -rf build/*

-include flow/flow.mk
-include flow/finish.mk
-include flow/checks.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both revisions are built to GDS and views from a clean checkout, A0
# first since B0 starts from A0's placement, and every check then runs, so
# that one failure does not hide another.
SIGNOFF_REVS ?= a0 b0

signoff:
	@status=0; \
	for rev in $(SIGNOFF_REVS); do \
	  $(MAKE) REV=$$rev THREADS=$(THREADS) finish clock-report || status=1; \
	  signoff run signoff/satl_$$rev.toml -j $(THREADS) || status=1; \
	  $(MAKE) REV=$$rev scan-shift || status=1; \
	  $(MAKE) REV=$$rev THREADS=$(THREADS) path-shares || status=1; \
	  $(MAKE) REV=$$rev THREADS=$(THREADS) check-views || status=1; \
	  $(PYTHON) scripts/check_floorplan.py --def build/$$rev/11_final.def \
	    --settings flow/settings.tcl --rev $$rev --pending signoff/pending || status=1; \
	done; \
	$(MAKE) compare-pins || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status
-include model/model.mk
