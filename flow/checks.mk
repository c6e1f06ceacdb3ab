# ============================================================================
# checks.mk : scan shift, pin comparison and path shares
# ============================================================================

REV           ?= a0
CHECKS_PYTHON ?= python3

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The checkpoint is copied first, so that a stage rerun in the revision's
# folder cannot change it while its netlist is written.
SCAN_CHECKPOINT    = $(or $(CHECKPOINT),11_final.odb)
SCAN_SOURCE_DIR   ?= build/$(REV)
SCAN_SHIFT_DIR    ?= build/scan_shift/$(REV)_$(basename $(SCAN_CHECKPOINT))
SCAN_SHIFT_TIMEOUT ?= 3600

.PHONY: scan-shift compare-pins check-views

scan-shift:
	@test -f $(SCAN_SOURCE_DIR)/$(SCAN_CHECKPOINT) || { echo "FAIL scan_shift: $(SCAN_SOURCE_DIR)/$(SCAN_CHECKPOINT) not found"; exit 1; }
	@mkdir -p $(SCAN_SHIFT_DIR)
	cp $(SCAN_SOURCE_DIR)/$(SCAN_CHECKPOINT) $(SCAN_SHIFT_DIR)/$(SCAN_CHECKPOINT)
	$(CHECKS_PYTHON) scripts/scan_shift.py --odb $(SCAN_SHIFT_DIR)/$(SCAN_CHECKPOINT) \
	  --work $(SCAN_SHIFT_DIR) --timeout $(SCAN_SHIFT_TIMEOUT)

# ----------------------------------------------------------------------------
# Pin comparison
# ----------------------------------------------------------------------------

PINS_A0_DEF ?= build/a0/11_final.def
PINS_B0_DEF ?= build/b0/11_final.def

compare-pins:
	$(CHECKS_PYTHON) scripts/compare_pins.py $(PINS_A0_DEF) $(PINS_B0_DEF)

# ----------------------------------------------------------------------------
# Worst paths by logic and wire
# ----------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, each in a session of
# its own, on the final checkpoint and its extracted parasitics.
SHARES_CHECKPOINT ?= 11_final.odb

.PHONY: path-shares
path-shares:
	@for corner in slow fast; do \
	  REV=$(REV) TOP=satl THREADS=$(THREADS) BUILD_DIR=build/$(REV) CORNER=$$corner MODE=func \
	  CHECKPOINT=$(SHARES_CHECKPOINT) SPEF=build/$(REV)/11_final_$$corner.spef \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/path_shares.tcl | grep '^path_shares' || exit 1; \
	done

# ----------------------------------------------------------------------------
# Hand-off views against the layout and flat timing
# ----------------------------------------------------------------------------

check-views:
	$(CHECKS_PYTHON) scripts/check_views.py --views build/$(REV)/views --def build/$(REV)/11_final.def \
	  --work build/$(REV)/check_views --threads $(THREADS)
