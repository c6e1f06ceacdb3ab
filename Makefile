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

# Both revisions are built to GDS and views from a clean checkout and every
# check then runs, so that one failure does not hide another. A0's global
# placement is made first, since B0 starts from it; the two revisions are
# then built side by side, each stage at THREADS threads (two builds fill
# 14 cores at the default), and each revision's checks start once its own
# final database exists (B0's also once A0's does: the frozen check reads
# it). The clock report is one of the checks, so that its own targets do
# not stop the rest. Sign-off runs with SIGNOFF_FLAGS, --record by default,
# so that the figures of the run land in runs/signoff.csv. A build's make output goes to
# build/signoff-logs/build-REV.log. `make signoff REV=a0` judges A0 alone.
ifeq ($(origin REV),command line)
SIGNOFF_REVS ?= $(REV)
endif
SIGNOFF_REVS  ?= a0 b0
SIGNOFF_FLAGS ?= --record
SIGNOFF_LOGS   = build/signoff-logs

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) -j1 REV=a0 THREADS=$(THREADS) global_place || status=1; \
	$(MAKE) -k -j2 -Otarget THREADS=$(THREADS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	  $(addprefix signoff-check-,$(SIGNOFF_REVS)) || status=1; \
	if [ "$(sort $(SIGNOFF_REVS))" = "a0 b0" ]; then $(MAKE) compare-pins || status=1; fi; \
	$(MAKE) xcheck || status=1; \
	exit $$status

SIGNOFF_ALL_REVS = a0 b0
.PHONY: $(addprefix signoff-build-,$(SIGNOFF_ALL_REVS)) $(addprefix signoff-check-,$(SIGNOFF_ALL_REVS))

$(addprefix signoff-build-,$(SIGNOFF_ALL_REVS)): signoff-build-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: building $* (log in $(SIGNOFF_LOGS)/build-$*.log)"
	@$(MAKE) -j1 REV=$* THREADS=$(THREADS) finish >$(SIGNOFF_LOGS)/build-$*.log 2>&1 \
	  || { tail -n 40 $(SIGNOFF_LOGS)/build-$*.log; echo "FAIL build of $*"; exit 1; }
	@echo "signoff: $* built"

signoff-check-b0: signoff-build-a0
$(addprefix signoff-check-,$(SIGNOFF_ALL_REVS)): signoff-check-%: signoff-build-%
	@status=0; \
	signoff run signoff/satl_$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -j1 REV=$* THREADS=$(THREADS) clock-report || status=1; \
	$(MAKE) REV=$* scan-shift || status=1; \
	$(MAKE) REV=$* THREADS=$(THREADS) path-shares || status=1; \
	$(MAKE) REV=$* THREADS=$(THREADS) check-views || status=1; \
	$(PYTHON) scripts/check_floorplan.py --def build/$*/11_final.def \
	  --settings flow/settings.tcl --rev $* --pending signoff/pending || status=1; \
	exit $$status
-include model/model.mk
